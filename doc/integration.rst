=====================
cre Integration Notes
=====================

The cre block is handed to chip integration as one flat hard block of
216.432 by 346.410 um in ASAP7, with 1,290 signal pins and the supply pins
``VDD`` and ``VSS``. The accelerator has four host ports, and each port gets
its own engine, placed from the same views. Each engine takes its own link
clocks, link reset, rate select and pause handshake from its port's
controller, its own tag port and release port, its own AHB-Lite select and its
own eight scan chains. ``fab_clk`` and the AHB-Lite bus can be shared, since
every engine is an ordinary slave.

The ports and their timing are specified in the cre Interface Specification,
and the outline, pins and power grid in the cre Specification, section
Floorplan. Every figure names the run that gave it. Unless a sentence says
otherwise, a figure comes from the layout of release 1.5 built at commit
984adef: ``make views`` on it is the run for the views, the pin map and the
timing comparison, and the other measurements come from the steps of ``make
signoff`` on the same layout.

Views
=====

``make views`` builds the layout to GDS if it is not built, then writes the
views under ``build/cre/views/`` from the final routed database.

==========================  ============================  ===============================================
File                        View                          Source
==========================  ============================  ===============================================
``cre.gds``                 layout                        copy of the final merged GDS
``cre.lef``                 abstract                      ``write_abstract_lef`` on the final database
``cre.v``                   gate netlist                  copy of the final netlist
``cre_ss.spef``             parasitics, slow corner       copy of the final extraction
``cre_ff.spef``             parasitics, fast corner       copy of the same extraction
``cre_scan_chains.txt``     scan chain order              copy of the scan stitch's chain file
``cre_<mode>.sdc``          constraints of one mode       ``write_sdc`` after reading the mode's
                                                          committed constraints on the final database
``cre_<mode>_ss.lib``       timing model, slow corner     ``write_timing_model``, one session per model
``cre_<mode>_ff.lib``       timing model, fast corner     ``write_timing_model``, one session per model
==========================  ============================  ===============================================

The modes are ``full``, ``half`` and ``shift``, as in the cre Specification,
section Clocks and modes. The slow corner is the kit's SS libraries at 0.63 V
and 100 C, the fast corner its FF libraries at 0.77 V and 0 C.

The ASAP7 platform has a single extraction rule set with one process corner,
and neither a maximum nor a minimum RC set. Both SPEF files therefore hold the
one extraction of the routed layout under the name of each corner, and they
are equal byte for byte. The sign-off timing reads the same rule set at every
corner. No RC spread is modelled, so the slow corner's setup and the fast
corner's hold are as good as the single set allows and no better.

The abstract blocks every layer from M1 to M9 over the whole die, the pin
shapes excepted, so the top routes no wire across the block. It declares no
symmetry, so each engine is placed in the abstract's own orientation, with the
link side to the west.

Each SDC is written in a session that has read the mode's committed
constraints with the clock tree built, both corners and the parasitics. The
file is flat and stands alone. It sources no other file, calls no procedure
and holds every port delay as a number with its reference pin. The driving
cell of the inputs loses the slow library's name, so that the file reads at
either corner. The comments of the committed constraints, which give the
reason for every exception, are not carried over, so the files in
``constraints/`` remain the reference.

Each timing model is written in a session of its own with only its corner's
libraries loaded, because with both corners loaded the fast model takes the
slow clock-to-output and would hide hold misses at the top. The models are
written from copies of the committed constraints without the
``set_driving_cell`` line, since the model would otherwise count the clock
port's driving cell into every arc.

``make views`` fails when a view is missing or empty, when a session fails or
reports a constraint on an object that the layout lacks, when a model lacks a
pin, an arc or a clock tree path that the block has, when the fast model is
not faster than the slow one, when an SDC read back on ``cre.v`` with its
corner's SPEF warns about an object that it names, or when a model differs
from the flat layout beyond the tolerance of the section Timing models.

Pins
====

Every signal pin is a shape of 0.024 by 0.084 um at the die edge. The spans
count along the edge from the die's south-west corner, in um.

===============  ==========  =====  ======  ==================  =================================
Interface        Edge        Layer  Pins    Span                Ports
===============  ==========  =====  ======  ==================  =================================
Ingress          west        M4     611     90.300 to 256.092   ``cpl_*``
Link             west        M4     6       172.956 to 174.300  link clocks, ``rate_sel``,
                                                                ``eng_rst_n``, ``pause_req``,
                                                                ``pause_ack``
Tag port         north       M5     31      96.588 to 119.820   ``req_*``
Release          east        M4     535     90.300 to 256.092   ``rel_*``
AHB-Lite         south       M5     88      84.684 to 133.452   ``fab_clk``, ``ahb_*``
Scan             south       M5     19      78.492 to 137.916   ``scan_*``
===============  ==========  =====  ======  ==================  =================================

The link pins sit at mid-height among the ingress pins, and the scan pins at
both ends of the south group. The pitch is 0.240 to 0.288 um on the west edge
(617 pins), 0.288 to 0.336 um on the east edge (535), 0.768 to 0.816 um on the
north edge (31) and 0.528 to 0.576 um on the south edge (107).

==============  =====  =====  =========
Pin             Edge   Layer  Place, um
==============  =====  =====  =========
``eng_rst_n``   west   M4     172.956
``rate_sel``    west   M4     173.196
``lnk5_clk``    west   M4     173.484
``lnk4_clk``    west   M4     173.724
``pause_req``   west   M4     174.012
``pause_ack``   west   M4     174.300
``scan_clk``    south  M5     84.108
``fab_clk``     south  M5     84.684
==============  =====  =====  =========

Signals inside the block use M1 to M7, and M8 and M9 carry its power mesh.

Clocks
======

===============  ==================  ==========  ===========  ==============================
Pin              Source              Period      Modes        Drives
===============  ==================  ==========  ===========  ==============================
``lnk5_clk``     PHY, Gen5           1.0 ns      full, half   eng_clk in full, and the
                                                              multiplexer's own registers
``lnk4_clk``     PHY, Gen4           2.0 ns      full, half   eng_clk in half, and the
                                                              multiplexer's own registers
``fab_clk``      fabric PLL          2.5 ns      full, half   the AHB-Lite side
``scan_clk``     test controller     10.0 ns     shift        both trees
===============  ==================  ==========  ===========  ==============================

The three functional clocks are asynchronous to one another. eng_clk has no
pin. The glitch-free multiplexer makes it from the selected link clock at the
centre of the core. Both link clocks must run at power-up and through a rate
switch, because the multiplexer's two halves pass a grant and its
acknowledge to each other through synchronizers clocked by both. The selected
one must run through an engine reset, since every register is reset
synchronously. In shift the
constraints keep the link clocks at their own periods, and there they reach
only the multiplexer's registers. ``fab_clk`` must run for the engine to take requests, because the engine
holds ``req_ready`` at 0 until the fabric side has sent it a configuration.

The port budgets count from the mean arrival of the clock at the block's
registers. Counted from an edge at the clock pin with no transition time, the
flat timing of ``make views`` gives these means.

===========  =====  ===========  ===========
Clock        Mode   Slow (ps)    Fast (ps)
===========  =====  ===========  ===========
eng_clk      full   269.7        176.1
eng_clk      half   265.6        172.2
fab_clk      both   194.0        131.6
scan_clk     shift  269.5        180.9
===========  =====  ===========  ===========

``make measure-clock`` in ``make signoff`` gives an eng_clk insertion delay
of 323.4 ps in full and 318.7 ps in half, with 77.5 and 75.8 ps of skew, at
the slow corner with the late derate and the driving cell of the constraints
on the pin. In full the latest sink is the root-gate enable register
``en_meta_q$_SDFF_PP1_`` and the earliest the bank read data register
``u_bank_array.br_data[394]$_DFF_P_``, so neither figure is read at an SRAM
clock pin.

Port budgets
============

A port budget is the share of its clock's period left to the chip (cre
Interface Specification, section Conventions). An input must be valid at the
block's pin no later than its budget after the mean arrival, and it must not
change before the mean arrival. An output is valid at the block's pin no
later than its budget before the next mean arrival, and it does not change
before the mean arrival. The chip balances the controller's and the hub's
trees against the mean arrival within the insertion limit.

==========================  =========  =========  ======  ===========  ===========
Ports                       Clock      Direction  Budget  Full, ps     Half, ps
==========================  =========  =========  ======  ===========  ===========
``cpl_*``                   eng_clk    in         45%     450          900
tag port inputs             eng_clk    in         40%     400          800
``req_ready``, ``req_tag``  eng_clk    out        40%     400          800
``rel_ready``               eng_clk    in         55%     550          1,100
``rel_*`` outputs           eng_clk    out        55%     550          1,100
scan data ports             eng_clk    both       50%     500          1,000
``ahb_*``                   fab_clk    both       50%     1,250        1,250
==========================  =========  =========  ======  ===========  ===========

The tag port inputs are ``req_valid``, ``req_stream``, ``req_addr`` and
``req_len``, and the scan data ports ``scan_in`` and ``scan_out``, which are
idle in full and half. In shift every synchronous port is timed against ``scan_clk``
with a budget of 5,000 ps. Counted from the edge at the clock pin,
``cpl_data`` must therefore be valid within 265.3 + 450 = 715.3 ps of the
``lnk5_clk`` edge at the west pin at the slow corner in full, and must keep
its value until 265.3 ps after that edge at the slow corner and 173.7 ps at
the fast corner. ``pause_ack`` is read asynchronously and
``rate_sel``, ``eng_rst_n`` and ``pause_req`` are asynchronous inputs. The
constraints bound each of them by a maximum delay of 1,000 ps with no hold
check.

Timing models
=============

A model's arcs count from the edge at the clock pin. Its setup and hold arcs
give the time before and after that edge in which an input must be stable,
and its clock-to-output arcs the time after it at which an output changes.
Both include the block's clock tree, and the clock tree paths of the clock
pins give the insertion delay alone. The arcs hold no uncertainty. Check arcs
are tables of the clock and input transitions, and output arcs tables of the
clock transition and the load, up to each output's ``max_capacitance`` (92.16
fF, or 184.32 fF on eight outputs, at the slow corner).

The model's delay arcs (clock-to-output and the clock tree paths) are written
without the block's 5% derate, while its setup and hold arcs carry it. The top
must therefore derate the cre instance's cell delays by 0.95 early and 1.05
late, as it does its own cells, and must not derate its timing checks. A top
whose ``set_timing_derate -cell_delay`` covers every cell does this unasked.
The clock tree path of the engine clock pin (``lnk5_clk`` in the full model)
reads 27.03 to 290.60 ps at the slow corner for a rising edge with no
transition, without the derate.

Comparison with the flat layout
-------------------------------

The figures of this section are those of ``make views`` on the layout built
at commit 984adef. ``make views`` times each model in an instance of its own, with the clocks at
their pins, the ports without external delay, 5 fF on each output and the
derate above, and compares it port by port with the flat layout at the same
corner and mode. The flat side reads ``cre.v`` with its corner's SPEF and the
mode's constraints without the driving cell, as the model was written, with
clocks propagated. Both sides leave out the uncertainty. The flat side takes
the arrival at an input port back off, so that its setup and hold count from
the edge at the clock pin as the model's do, and it takes no reconvergence
credit. Its port delays count from a register's clock pin, whose path shares
the trunk and the multiplexers with the capture path, and a launch outside the
block shares none of it. A model figure more than 2 ps from the flat one fails
the check unless the difference is explained.

The table gives full mode, with the engine ports against ``lnk5_clk`` and the
AHB-Lite ports against ``fab_clk``. Setup and hold are in ps before and after
the clock edge at the pin, and a negative setup allows the input to arrive
after the edge. Late and early are the clock-to-output in ps. No compared path
passes an SRAM.

===================  ======  =======  =======  =========  =======  =======  =========
Port                 Arc     Slow                           Fast
-------------------  ------  ---------------------------  ---------------------------
\                    \       Model    Flat     Diff       Model    Flat     Diff
===================  ======  =======  =======  =========  =======  =======  =========
``cpl_valid``        setup   105.0    104.9    +0.1       14.5     14.5     +0.0
``cpl_valid``        hold    174.0    174.8    -0.8       127.7    128.2    -0.5
``cpl_sop``          setup   -101.8   -101.7   -0.1       -89.2    -89.2    +0.0
``cpl_sop``          hold    188.0    188.7    -0.7       140.7    141.1    -0.4
``cpl_hdr[72]``      setup   -91.0    -91.0    +0.0       -86.4    -86.4    +0.0
``cpl_hdr[72]``      hold    181.2    181.8    -0.6       136.8    137.2    -0.4
``cpl_data[0]``      setup   -84.7    -84.6    -0.1       -83.2    -83.1    -0.1
``cpl_data[0]``      hold    176.1    176.8    -0.7       133.7    134.1    -0.4
``cpl_data[511]``    setup   -105.3   -105.3   +0.0       -89.6    -89.5    -0.1
``cpl_data[511]``    hold    192.6    193.3    -0.7       144.9    145.3    -0.4
``req_valid``        setup   112.3    112.5    -0.2       32.0     32.1     -0.1
``req_valid``        hold    203.1    203.7    -0.6       143.0    143.3    -0.3
``req_stream[3]``    setup   120.1    120.1    +0.0       44.0     44.0     +0.0
``req_stream[3]``    hold    211.3    212.0    -0.7       142.6    143.0    -0.4
``req_len[8]``       setup   -108.1   -108.0   -0.1       -89.5    -89.4    -0.1
``req_len[8]``       hold    193.6    194.2    -0.6       144.2    144.6    -0.4
``req_ready``        late    675.9    675.4    +0.5       390.2    390.4    -0.2
``req_ready``        early   452.5    452.5    +0.0       267.4    267.5    -0.1
``req_tag[0]``       late    583.3    583.7    -0.4       326.1    326.1    +0.0
``req_tag[0]``       early   488.2    488.3    -0.1       278.1    278.0    +0.1
``req_tag[7]``       late    562.3    562.8    -0.5       313.0    313.1    -0.1
``req_tag[7]``       early   462.2    462.2    +0.0       266.7    266.7    +0.0
``rel_ready``        setup   77.0     77.1     -0.1       10.6     10.7     -0.1
``rel_ready``        hold    174.1    174.6    -0.5       127.1    127.3    -0.2
``rel_valid``        late    512.1    512.4    -0.3       295.7    295.7    +0.0
``rel_valid``        early   422.5    422.6    -0.1       251.1    251.0    +0.1
``rel_sop``          late    481.7    482.3    -0.6       283.4    283.6    -0.2
``rel_sop``          early   401.1    401.6    -0.5       242.1    242.2    -0.1
``rel_tag[7]``       late    434.7    434.7    +0.0       261.1    261.0    +0.1
``rel_tag[7]``       early   371.3    371.4    -0.1       225.0    224.9    +0.1
``rel_data[0]``      late    450.6    451.1    -0.5       266.6    266.6    +0.0
``rel_data[0]``      early   378.8    378.8    +0.0       228.3    228.1    +0.2
``rel_data[511]``    late    459.4    459.9    -0.5       272.2    272.3    -0.1
``rel_data[511]``    early   389.0    389.1    -0.1       234.9    234.8    +0.1
``ahb_hresetn``      setup   322.1    322.2    -0.1       142.8    142.8    +0.0
``ahb_hresetn``      hold    13.6     14.2     -0.6       32.3     32.6     -0.3
``ahb_hsel``         setup   276.2    275.8    +0.4       112.1    112.0    +0.1
``ahb_hsel``         hold    -85.2    -84.6    -0.6       -6.1     -5.9     -0.2
``ahb_haddr[2]``     setup   171.2    171.4    -0.2       50.6     50.5     +0.1
``ahb_haddr[2]``     hold    -59.0    -58.5    -0.5       11.6     11.8     -0.2
``ahb_hwdata[0]``    setup   166.4    166.7    -0.3       61.9     61.8     +0.1
``ahb_hwdata[0]``    hold    7.2      7.8      -0.6       38.9     39.2     -0.3
``ahb_hrdata[0]``    late    838.9    838.9    +0.0       493.7    493.7    +0.0
``ahb_hrdata[0]``    early   473.7    474.0    -0.3       298.3    298.5    -0.2
``ahb_hrdata[24]``   late    788.0    787.5    +0.5       447.5    447.2    +0.3
``ahb_hrdata[24]``   early   572.7    573.0    -0.3       328.2    328.1    +0.1
===================  ======  =======  =======  =========  =======  =======  =========

Every figure of the six comparisons lies within 1.0 ps of the flat layout.
The models are written with the timer's joint-input timing off. With it on,
the layout tool's timer adds the switching of a multi-input cell's other
inputs to an input's delay, so the models of release 1.2 asked up to 11.3 ps
more setup than the flat layout on ``req_valid``, ``req_stream[3]`` and
``ahb_hwdata[0]``, through OA332x1 and AO32x1 cells. They asked 7.4 ps (slow)
and 4.0 ps (fast) less on ``rel_ready``, because the model writer dropped the
arcs of the full adder ``FAx1`` whose related pin is an output (run record
Timing models of release 1.3). Synthesis and the layout no longer use
``FAx1``. The flat layout and the sign-off command do not count joint-input
switching either, which the section Known limits notes.

In shift the scan ports are compared against ``scan_clk``, with one port of
each functional interface.

===================  ======  =======  =======  =========  =======  =======  =========
Port                 Arc     Slow                           Fast
-------------------  ------  ---------------------------  ---------------------------
\                    \       Model    Flat     Diff       Model    Flat     Diff
===================  ======  =======  =======  =========  =======  =======  =========
``scan_en``          setup   1861.7   1862.7   -1.0       908.0    908.6    -0.6
``scan_en``          hold    148.5    148.7    -0.2       110.1    110.1    +0.0
``scan_in[0]``       setup   -72.9    -72.6    -0.3       -76.0    -75.8    -0.2
``scan_in[0]``       hold    180.9    180.9    +0.0       132.2    132.2    +0.0
``scan_in[7]``       setup   -89.2    -88.8    -0.4       -83.4    -83.2    -0.2
``scan_in[7]``       hold    190.2    190.3    -0.1       140.6    140.6    +0.0
``scan_out[0]``      late    522.7    523.2    -0.5       320.3    320.2    +0.1
``scan_out[0]``      early   444.4    444.1    +0.3       275.0    274.9    +0.1
``scan_out[7]``      late    495.8    496.1    -0.3       307.6    307.3    +0.3
``scan_out[7]``      early   422.6    422.4    +0.2       263.6    263.6    +0.0
``cpl_valid``        setup   103.0    103.5    -0.5       8.8      9.0      -0.2
``cpl_valid``        hold    175.1    175.4    -0.3       133.6    133.8    -0.2
``req_valid``        setup   110.4    111.1    -0.7       26.3     26.6     -0.3
``req_valid``        hold    204.2    204.3    -0.1       148.9    149.0    -0.1
``rel_valid``        late    513.0    513.0    +0.0       301.5    301.3    +0.2
``rel_valid``        early   424.3    424.0    +0.3       256.7    256.5    +0.2
``ahb_hsel``         setup   260.5    260.5    +0.0       99.2     99.2     +0.0
``ahb_hsel``         hold    -66.8    -66.6    -0.2       9.2      9.3      -0.1
``ahb_hrdata[0]``    late    857.4    857.0    +0.4       509.1    508.9    +0.2
``ahb_hrdata[0]``    early   489.4    489.3    +0.1       311.3    311.3    +0.0
===================  ======  =======  =======  =========  =======  =======  =========

Half mode compares the same 46 figures as full against ``lnk4_clk``. Its
largest difference is 0.9 ps at the slow corner and 0.5 ps at the fast
corner, both on ``cpl_valid`` hold.

The first comparison, on the layout of commit 5050216, took the models
without the derate on the instance. In full at the slow corner 39 of 46
figures then failed a 3 ps tolerance: ``rel_valid`` read 390.1 ps late and
366.8 ps early against 410.4 and 348.6 ps on the flat layout, which is the
flat figure without the derate, while the input arcs agreed. Every engine
input also read 7 ps tighter on the flat side, which was the reconvergence
credit of the reference pin, and the two conditional-arc rows read 5 ps apart.
The derate on the instance and the flat side without the credit account for
all of it. A run on the same layout with ``make views COMPARE_TOLERANCE=0``
failed each of the four models that it reached on 33 to 38 figures, and a
flat figure raised by 10 ps by hand failed its row.

Constraints read back
=====================

The same ``make views`` run read each SDC on ``cre.v`` with its corner's SPEF
and found the following worst slacks. These include paths through the SRAMs,
whose views are typical only, so any such path among the worst is an
estimate.

======  ==============  =============  ==============  =============
Mode    Setup, slow     Hold, slow     Setup, fast     Hold, fast
======  ==============  =============  ==============  =============
full    74.1 ps         29.4 ps        239.1 ps        10.1 ps
half    331.9 ps        29.4 ps        403.4 ps        10.1 ps
shift   61.9 ps         29.4 ps        133.4 ps        7.8 ps
======  ==============  =============  ==============  =============

The reference pins of the port delays are the registers nearest the mean
arrival at both corners:
``u_release.u_out.g_slice[13].q_reg[0]$_DFF_P_/CLK`` for eng_clk,
``u_regs.stream_en_q[3]$_SDFFE_PP1P_/CLK`` for fab_clk and
``u_release.u_out.g_slice[8].q_reg[0]$_DFF_P_/CLK`` for scan_clk. These names hold for
``cre.v`` of the same run only.

Rate switch
===========

The link rate changes only while the link is in recovery, with reads
outstanding and no completion in flight (cre Interface Specification, section
Pause and rate switch). Cycles are eng_clk cycles of the clock that runs at
that step, and the synchronizers have S = 2 stages.

#. The controller raises ``pause_req``.
#. The engine's synchronizer passes it in 2 to 3 cycles. In the cycle in which
   it arrives ``req_ready`` is 0 and the release issues no further beat.
#. Beats already issued pass the release pipeline in 5 cycles and are offered
   on the release port, and the hub must take them. ``pause_ack`` rises 2
   cycles after the pipeline is empty and ``rel_valid`` is 0. With
   ``rel_ready`` at 1 throughout, this is 4 to 5 cycles after ``pause_req``
   rises with no beat in flight and 9 to 10 cycles at most with beats in
   flight. Each cycle with ``rel_ready`` at 0 adds one.
#. The controller changes ``rate_sel`` while ``pause_ack`` is 1. It may
   change it back, or several times, with no minimum time between changes.
#. The multiplexer moves eng_clk to the link clock that the last value
   selects within T_sw = 17 ns of the last change, and within 8.5 ns to half
   rate or 10.5 ns to full rate after a single change. A change back within a
   switch lets the switch complete and then reverses it. The old clock stops
   on its falling edge before the new one starts, and no pulse is shorter than
   half a ``lnk5_clk`` period (cre Specification, section Rate switch).
#. The controller lowers ``pause_req`` no earlier than T_sw after it last
   changed ``rate_sel``, and once its own side runs on the new clock.
#. ``pause_ack`` falls 3 to 4 cycles of the new clock later, and the ports
   run again.

``cpl_valid`` must be 0 while ``pause_ack`` is 1. If ``pause_req`` falls
before ``pause_ack`` rises, ``rate_sel`` must not change. The bench's
``rateswitch`` run made 50 switches with reads outstanding and saw
``pause_ack`` fall within 4 cycles, and on the final netlist ``make
switch-sim`` saw 52 switches and no eng_clk pulse under 0.501 ns with
zero-delay cells (``make signoff`` at commit 984adef). ``make mux-sim``
changed ``rate_sel`` back within a switch at every phase of the link clocks
(cre Specification, section Rate switch).

Resets
======

================  ===================  ==========================================  ============================
Reset             Minimum length       Timing                                      Effect
================  ===================  ==========================================  ============================
``eng_rst_n``     32 ns, or 49 ns      asynchronous, synchronized on the engine's  every engine register, tags,
                  after the last       always-on branch, takes effect at most 3    outstanding reads, counters
                  change of            cycles after it falls                       and the engine's copy of the
                  ``rate_sel`` in it                                               configuration
                  and at power-up
``ahb_hresetn``   3 ``fab_clk``        synchronous, deasserted on a ``fab_clk``    the AHB-Lite side's
                  cycles, 7.5 ns       edge and timed as an AHB-Lite input         registers, to their reset
                                                                                   values
================  ===================  ==========================================  ============================

``eng_rst_n`` is asserted only together with the transaction layer's own
reset, which discards every outstanding read. The 32 ns are 16 cycles of the
2.0 ns eng_clk, and the 17 ns of T_sw are added after the last change of
``rate_sel`` made during the reset, and after the clocks start at power-up,
because eng_clk may pause then. While
the engine is in reset ``req_ready``, ``rel_valid`` and ``pause_ack`` are 0
and completion beats are ignored. After it, ``req_ready`` rises within 61 ns
in full and 82 ns in half of the synchronized reset's fall, since the engine
first takes a whole configuration from the fabric side. The derivations are
in the cre Specification, section Resets.

At power-up both link clocks and ``fab_clk`` must run and ``rate_sel`` must
stay steady while ``eng_rst_n`` is held low for at least 49 ns, since the
multiplexer's own registers take no reset and settle within T_sw.
``ahb_hresetn`` is released on a ``fab_clk`` edge, and an AHB-Lite access in
the first cycle after it is taken. The fabric side starts no configuration
round during the reset or in the nine ``fab_clk`` cycles after it, so a write
in that first cycle is in force at the tag port within 63 ns in full and 76 ns
in half of the reset's first edge at the minimum length. ``make reset-sim`` passed on the
synthesized netlist of the handshake multiplexer with resets of exactly
49.0 ns and 3 ``fab_clk`` edges from an unknown state, in which only the
multiplexer's handshake flops start at random values.

Scan
====

====================  ======  =======  ===================================================
Port                  Dir     Edge     Use
====================  ======  =======  ===================================================
``scan_clk``          in      south    shift and capture clock, 10.0 ns, on both trees
``scan_mode``         in      south    1 in test, 0 in full and half
``scan_en``           in      south    1 to shift, 0 to capture, 0 in full and half
``scan_in[7:0]``      in      south    one input per chain
``scan_out[7:0]``     out     south    one output per chain
====================  ======  =======  ===================================================

With ``scan_mode`` at 1 the scan multiplexers at the roots of the eng_clk and
fab_clk trees pass ``scan_clk`` to every register, and the link clocks reach
only the glitch-free multiplexer's own registers, which are not scan flops.
Every clock gate takes ``scan_en`` on its test enable, so every branch runs
while ``scan_en`` is 1. In capture the root gates follow their enable flops,
which are loaded through the chains. ``scan_en`` has its own buffer tree, and
its setup arc reads 1,143.5 ps at the slow corner against the 5,000 ps budget.
The SRAMs are outside the chains and hold no defined contents after a scan
test.

The views' ``cre_scan_chains.txt`` gives eight chains that run from
``scan_in[i]`` to ``scan_out[i]`` and hold all 23,493 scan flops, 2,936 flops
in chains 0, 2 and 5 and 2,937 in chains 1, 3, 4, 6 and 7. A load takes 2,937
shift cycles, 29.4 us at 10 ns. Every scan flop passes its inverted output to
the next element, so a chain of 2,937 flops inverts the pattern and a chain of
2,936 does not. Chains 3 and 4 each pass into the fab_clk tree and back, with
a lockup latch (``DLLx1``) at each crossing, ``scan_lockup_3_0``,
``scan_lockup_3_1``, ``scan_lockup_4_0`` and ``scan_lockup_4_1``. A latch
passes its input unchanged and adds no shift cycle. ``cre_scan_chains.txt``
gives every element of every chain in shift order. ``make scan-sim`` shifted
a pattern through all eight chains of the netlist with the lengths and
polarities of that file (``make signoff`` at commit 984adef).

Power
=====

The block has one supply, ``VDD``, and its ground ``VSS``, with no power
domains and no switches. The SRAMs take the same supply. The supply pins are
straps on M9, 1.600 um wide and 10.800 um apart within each net, that run from
y = 2.151 to 344.259 um. There are 20 ``VSS`` straps and 19 ``VDD`` straps,
with the first ``VSS`` strap centred at x = 4.160 um and the first ``VDD``
strap at x = 9.560 um. The top
joins them on M9. Beneath them the grid has an M8 mesh, sparse M7 straps that
join it to the M5 and M6 straps, and the M1 and M2 rails (cre Specification,
section Power grid).

``make measure-power`` in the same release run gives the power at the slow
corner, with the activity of the bench's workload and idle runs on the RTL in
full mode. The macro
figures come from the SRAMs' typical-only views and are estimates.

===================  ==================================  =======================
Mode                 Standard cells                      SRAMs (estimate)
===================  ==================================  =======================
full, workload       50.53 mW (sequential 20.44,         51.00 mW
                     combinational 19.80, clock tree
                     10.30)
full, idle           1.53 mW (3.0% of the workload)      2.32 mW
half                 not measured                        not measured
shift                not measured                        not measured
===================  ==================================  =======================

The grid was sized for 3 mW per data bank and 1 mW per metadata SRAM, 50 mW
in all, beside the standard cells of the workload. The block takes the whole
static IR drop limit of 2.5% per rail (15.75 mV at 0.63 V) for itself, and the
sign-off run with ``--record`` of release 1.5 measured a static drop of
0.89% on VDD and 0.82% on VSS (6.22 and 5.75 mV), with ideal supplies at the
19 ``VDD`` and 20 ``VSS`` pin shapes on M9. The worst point of both rails lies
at the supply pins of the west metadata macro (21.3, 173.2 um). A chip that
feeds the block through a grid
of its own must share that limit out between the levels. Half mode runs the
engine at half the clock rate, and neither its power nor that of shift was
measured.

Known limits
============

* The timing models are NLDM tables of timing alone, with no power, leakage or
  noise data, and no typical corner. Their delay arcs leave out the block's 5%
  derate, so the top must derate the instance's cell delays as its own
  (section Timing models).
* The models, the flat timing and the sign-off command leave out joint-input
  switching, in which the other inputs of a multi-input cell change with the
  one on the path. The layout tool's timer, which counts it, puts some paths
  of the block up to 11.3 ps later and 9.5 ps earlier at the slow corner
  (run record Timing models of release 1.3).
* The comparison covers 46 figures in full and half and 20 in shift at each
  corner, out of 1,290 pins. The other pins are checked only for a pin of the
  right direction and the arcs of their kind. The clock tree paths, minimum
  pulse width and period arcs of the models are not compared.
* ``pause_ack`` is bounded as an asynchronous output in the constraints, but
  the models leave out path exceptions with ``-to``, so there it has an
  ordinary clock-to-output arc from the engine clock. The asynchronous
  inputs have a setup arc from their bound and no hold arc.
* In full the rising and falling delays of the eng_clk tree differ, so the
  low phase at the register clock pins is 471.6 ps at the slow corner and
  484.4 ps at the fast corner, under half the 1.0 ns period
  (``make measure-pulse``, cre Results, section Phases after the tree). The
  switching logic gives no pulse under 0.5 ns in the zero-delay netlist run.
* There is one RC corner, so both SPEF files are the same extraction.
* Paths through the SRAMs rest on the kit's abstract, typical-only SRAM views,
  and every figure that passes an SRAM is an estimate.
* There is no transistor-level netlist for LVS, because the kit has no LVS
  deck, and no metal fill, because the platform has no fill rules.
* Power was measured in full mode only, and the macros only by their views.
* The views are of the layout of release 1.5, built at commit 984adef.
