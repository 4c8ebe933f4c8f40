# CLOCK TREE
# Clock wires are estimated as M5, on which the tree's long wires will run, in place of the platform's value
# for all clock wires. The tree is built of LVT buffers for a short insertion delay.
set clock_wire_layer M5
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set tree_root_buffer BUFx12f_ASAP7_75t_L
set tree_cluster_size 16
set tree_cluster_diameter 20

# The banks are clocked a stage ahead of the registers, which spares most hold buffers on their inputs. Their
# read data and inputs have hundreds of ps of setup slack.
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_levels_up 1

# REPAIR
# Setup keeps a margin for extraction. Hold keeps one for the flat timing of the top, where hold inside a
# partition reads a few ps worse than alone.
set setup_margin 20
set hold_margin 12

# ROUTING
# Fillers of each threshold voltage, so that every gap takes the implant of its neighbours.
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
