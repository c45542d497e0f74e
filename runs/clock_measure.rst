Insertion delay counted from the west clock pin
===============================================

The eng_clk insertion delay and skew of the layout of commit 81cf866 stood
in the pending list at 371.2 ps and 87.8 ps (full), against limits of 350 and
80 ps. Tracing the latest sink's clock path showed that the figures counted
the trunk and the glitch-free multiplexer twice.

Cause
-----

``report_clock_latency`` gave, for the clock pin of the east metadata SRAM in
full mode::

      min     max
     58.0    69.5 source latency
    225.4         network latency scan_lockup_3_0/CLK
            301.8 network latency u_meta_store.u_meta_rel.u_ram/clk
  ---------------
    283.4   371.2 latency

The timed path from the same pin (``report_checks -from`` the pin, clock path
expanded, slow corner with the late derate) starts at the link clock port at
time zero and reaches the pin at 301.8 ps::

   10.9   10.9 ^ lnk5_clk (in)
   22.7   33.5 ^ lnk5_clk_trunk_buf/Y (BUFx16f_ASAP7_75t_SL)
   35.9   69.5 ^ u_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
   25.1   94.5 ^ u_scan_mux_eng.u_mux/Y (AO22x2_ASAP7_75t_SL)
   21.7  116.2 ^ clkbuf_0__025630_/Y (BUFx12f_ASAP7_75t_SL)
   ...
   20.0  203.8 ^ u_gate_meta.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
   25.5  229.3 ^ clkbuf_0__025635_/Y (BUFx12f_ASAP7_75t_SL)
   43.4  272.7 ^ clkbuf_2_3__f__025635_/Y (BUFx4_ASAP7_75t_SL)
   27.1  299.7 ^ clkbuf_leaf_11__025635_/Y (BUFx12f_ASAP7_75t_SL)
    2.0  301.8 ^ u_meta_store.u_meta_rel.u_ram/clk (fakeram7_256x32)

The network latency of the report is therefore already the whole delay from
the west pin, and its total adds the source latency (the arrival at the
multiplexer output, 69.5 ps) once more. The clock script had taken that total
as the insertion delay, and had added the early source latency to the
earliest sink in the same way for the skew.

Fix
---

``flow/measure_clock.tcl`` now takes the sink arrivals as they are, checks
both extremes against the report's network latencies, and reads the timed
clock path of the latest sink: it fails unless that path starts at the mode's
master clock port and reaches the sink at the sink's arrival (within 0.1 ps).

Figures
-------

The same layout (``make gds`` of commit 0b535b7, the same figures as 81cf866),
``make measure-clock-full`` and ``make measure-clock-half``:

====================  =========  ==============  ==============
Figure                Limit      Before          After
====================  =========  ==============  ==============
Insertion, full       350 ps     371.2 ps        301.8 ps
Insertion, half       350 ps     367.0 ps        299.7 ps
Skew, full            80 ps      87.8 ps         76.3 ps
Skew, half            80 ps      85.8 ps         75.3 ps
====================  =========  ==============  ==============

The latest sink is the clock pin of the east metadata SRAM in both modes, and
the earliest the lockup latch ``scan_lockup_3_0``. The late arrivals alone
spread over 38.6 ps; the rest of the skew is the derate, early against late,
on the path that every sink shares. The skew has 3.7 ps of margin in full.

Checks seen failing
-------------------

- A first version read the path report through a Tcl variable, which the
  timer's report does not fill, and both modes ended ``FAIL clocks: no timed
  path from the 20 latest sinks shows its clock path from lnk5_clk`` (and
  ``lnk4_clk``). The report now goes through a file.
- Limits of 299 ps and 75 ps in half mode gave FAIL on both figures.

Tree trials
-----------

Three trees were built on the same placement and routed, and measured with
the script before this fix (so their figures hold the double count, and
compare with 371.2 and 87.8 ps):

=================================================  ==========  ==========
Tree                                               Insertion   Skew
=================================================  ==========  ==========
project settings                                   371.2 ps    87.8 ps
tree nets above the leaves at twice the width      374.4 ps    n/a
and spacing on M4 to M7
a slew aim of 20 ps at the registers               387.9 ps    85.1 ps
no buffers below BUFx12f                           365.2 ps    83.6 ps
the last two together                              392.8 ps    84.2 ps
=================================================  ==========  ==========

Wider wires added more capacitance than they took resistance away, since
the stage delays are set by the load. A sharper slew aim added levels. The
project settings stay, because the layout meets both limits and the whole
sign-off run was made on it.
