Partition views and the 5% derate
=================================

The release notes left two items open. The partitions' timing views are written under
``constraints/partition_clock.sdc``, which derates cells and nets by 5%, and the top's SDC derates every cell
again, the partition instances included, so the views might be derated twice at the top. The top's
minimum-period check at ``u_lane0/clk`` also read +54 ps at SS, against the lane's own worst setup of +67.3 ps.
We checked both on release 1.0's partitions and views and on its routed top. The finding is refuted: the derate is
counted once, and the +54 ps comes from the lane's own timing as the view was written.

Runs
----

- The lane's and the buffer's views written again at SS and FF in scratch sessions of the router, from the
  routed databases and extractions as ``flow/final_views.tcl`` writes them, once with the views SDC as released
  and once with a copy whose four 5% derates are 1.0. The views as released came out byte for byte equal to
  ``build/*/final_views/*.lib``. The two sets were then compared table by table.
- The lane in OpenROAD from its final DEF and the router's extraction, under the views SDC with the derates as set
  and at 1, at the drivers of five outputs (``VIEW_CHECK=arcs`` of ``scripts/view_derate_check.tcl``).
- The top in OpenROAD as the sign-off run loads it (its export and SS extraction, the partitions' SS views, the
  functional SDC with propagated clocks), first as set and then with ``set_timing_derate`` 1.0 on the cell delays
  and checks of ``rot_lane`` and ``rot_buffer`` alone (``VIEW_CHECK=top``). The first such run read a top layout
  from before release 1.0 that the working build still held (the session gave that layout's sign-off figures,
  +74.79 ps setup and +44.06 ps hold at SS, exactly). The check was run again on the released top, whose
  figures the table below gives; the conclusions are the same.

Delays and checks of the views
------------------------------

Every clock-to-output table, output transition and clock tree arc is the same in both sets of views, so the
delays hold no derate. The lane's arcs equal its own arrivals without the derate:

==============  =====  ==========  ================  ================
output          side   view (ps)   lane, 5% (ps)     lane, 1.0 (ps)
==============  =====  ==========  ================  ================
``alloc_req``   late   369.44      387.23            368.79
``alloc_req``   early  349.00      331.44            348.88
``bw_valid``    late   365.69      383.55            365.29
``br_valid``    late   353.06      370.20            352.57
``free_valid``  late   372.52      390.51            371.91
==============  =====  ==========  ================  ================

The checks do hold the derate. Against the views written at 1.0, at SS:

==========  ================  ================  ===================  ================
partition   setup             hold              minimum pulse width  minimum period
==========  ================  ================  ===================  ================
rot_lane    +10.3 to +21.9    +10.9 to +19.4    +15.5 to +19.4       +55.5 ps
rot_buffer  +10.9 to +25.1    +11.4 to +23.5    +7.2 to +18.3        +50.3 ps
==========  ================  ================  ===================  ================

At FF the setup and hold constraints grow by 5.9 to 14.3 ps. No port path of either partition passes through an
SRAM, so the SRAMs' 10% derate never stands in a delay arc.

The top
-------

The top's SDC derates cell and net delays and no checks. Setting the partitions' derate to 1 at the top leaves
every check into the partitions and the minimum period unchanged, and moves only the paths out of them:

=====================================  ===================  =================================
top at SS, func                        top SDC as set (ps)  partitions' derate at 1 (ps)
=====================================  ===================  =================================
setup into the lanes                   +133.54              +133.54
setup out of the lanes                 +192.51              +210.98
hold into the lanes                    +50.68               +50.68
hold out of the lanes                  +122.59              +140.03
setup into the buffer                  +211.27              +211.27
setup out of the buffer                +256.95              +275.85
hold into the buffer                   +105.21              +105.21
hold out of the buffer                 +135.99              +151.49
minimum period, ``u_lane0/clk``        +53.975              +53.975
=====================================  ===================  =================================

So the top's 5% reaches the views' delays, which hold none of their own, and never their checks, which hold the
partitions' 5%. Every part of a path through a partition port is derated once.

The +54 ps is the minimum-period check, not a pulse width (the narrowest pulse width at the lanes' clock pins is
+455.0 ps). The sign-off run's report:

::

    min_period/func/SS  pass  0.053975 ns (at least 0), u_lane0/clk
    u_lane0/clk   1.176000   1.122025   0.053975 (MET)

The view's minimum period, 1,122.02 ps, is the period less the lane's worst internal setup slack when the view
was written, with the lane's derate once. The router's timing in the view session gives that path
(``u_dec_ctx.read_valid`` to ``u_decoder.l_ct[2]``) +54.12 ps. The lane's sign-off run finds the same path at
+67.63 ps, because its own extraction makes the data path 14.3 ps shorter (1,011.7 ps against 1,026.0 ps from
clock pin to D) while the clock skew and the setup time agree within 1 ps. OpenROAD on the router's extraction
gives +59.75 ps. A view written without the derate would read +109.5 ps at the top, a check made 55.5 ps
optimistic, so no correction of the views is wanted and the 1.0 top's layout stays as released.

Not done
--------

The views were not written again at TT, and their hold was not compared with flat timing beyond the table that
``make handoff`` already gives. Our pulse-width figure is the sign-off run's own, since OpenROAD's report leaves
the lanes' clock pins out. No sign-off run was made for this check.
