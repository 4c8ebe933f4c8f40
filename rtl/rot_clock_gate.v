// Clock gate wrapper around the ASAP7 integrated clock gate cell.
module rot_clock_gate (
    input  wire clk,
    input  wire rst_n,        // registered level reset, opens the gate
    input  wire enable,
    input  wire test_enable,  // scan_en
    output wire gated_clk
);

    // Open while in reset so that gated registers see their synchronous reset.
    wire open_gate = enable | ~rst_n;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (open_gate),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
