Worst paths of the sign-off run
===============================

The worst setup path of each mode at the slow corner and the worst hold path
of each mode at the fast corner, from the timing reports of the whole sign-off
run with ``--record`` on the layout of commit 67deb1f (``make gds`` in a clean
clone), which is the layout of the release. Each excerpt keeps the launch
clock at the startpoint, the largest arcs of the data path, the endpoint, the
capture clock and the check, and was cut from the reports by
``runs/worst_paths.py``. Times are in ns. The line under each excerpt says
what limits the path.

Full, setup at the slow corner: slack 44.7 ps
---------------------------------------------

::

  Startpoint: u_ingress.cpl_q_byte_count[0]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by eng_clk)
  Endpoint: u_scoreboard.s1_slack_large$_DFF_P_
            (rising edge-triggered flip-flop clocked by eng_clk)
    ...
                      0.0175    0.0012    0.2860 ^ u_ingress.cpl_q_byte_count[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
       5    3.0865    0.0575    0.1040    0.3900 v u_ingress.cpl_q_byte_count[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
       5    4.8973    0.0339    0.0590    0.4491 v _104285_/Y (AND2x2_ASAP7_75t_R)
    ...
       1    1.4613    0.0806    0.0570    0.6109 ^ _120507_/CON (FAx1_ASAP7_75t_R)
    ...
       1    1.4913    0.0605    0.0560    1.0163 v _120518_/CON (FAx1_ASAP7_75t_R)
       3    1.4657    0.0785    0.0571    1.0735 ^ _136930_/CON (FAx1_ASAP7_75t_R)
    ...
                      0.0140    0.0000    1.1568 ^ u_scoreboard.s1_slack_large$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    ...
                      0.0218    0.0007    1.2427 ^ u_scoreboard.s1_slack_large$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                               -0.0300    1.2127   clock uncertainty
                                0.0224    1.2351   clock reconvergence pessimism
                               -0.0336    1.2015   library setup time
    ...
                                          0.0447   slack (MET)

A carry chain of full adders (FAx1) from the ingress's registered Byte Count
to the scoreboard's ``s1_slack_large`` register, a comparison on the Byte
Count.

Full, hold at the fast corner: slack 9.7 ps
-------------------------------------------

::

  Startpoint: u_release.rel_data[404]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by eng_clk)
  Endpoint: u_release.skid[0][422]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by eng_clk)
    ...
                      0.0148    0.0014    0.1615 ^ u_release.rel_data[404]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       2    1.1277    0.0133    0.0289    0.1904 v u_release.rel_data[404]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                      0.0133    0.0000    0.1905 v u_release.skid[0][422]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
    ...
                      0.0162    0.0016    0.1911 ^ u_release.skid[0][422]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0080    0.1991   clock uncertainty
                               -0.0255    0.1737   clock reconvergence pessimism
                                0.0071    0.1808   library hold time
    ...
                                          0.0097   slack (MET)

A scan shift path inside the release, QN straight into the next flop's SI with
no cell between; the early derate on the shared clock path and the 8 ps hold
uncertainty leave it 9.7 ps.

Half, setup at the slow corner: slack 330.8 ps
----------------------------------------------

::

  Startpoint: u_clk_mux.u_rate5_b
              (rising edge-triggered flip-flop clocked by lnk5_clk)
  Endpoint: u_clk_mux.u_en5 (falling edge-triggered flip-flop clocked by lnk5_clk)
    ...
                      0.0493    0.0149    0.0479 ^ u_clk_mux.u_rate5_b/CLK (DFFHQNx1_ASAP7_75t_R)
       1    0.7179    0.0299    0.0878    0.1357 v u_clk_mux.u_rate5_b/QN (DFFHQNx1_ASAP7_75t_R)
       1    0.5939    0.0134    0.0408    0.1766 v _091828_/Y (OR2x2_ASAP7_75t_R)
                      0.0134    0.0001    0.1766 v u_clk_mux.u_en5/D (DFFLQNx1_ASAP7_75t_R)
    ...
                      0.0461    0.0127    0.5400 v u_clk_mux.u_en5/CLK (DFFLQNx1_ASAP7_75t_R)
                               -0.0300    0.5100   clock uncertainty
                                0.0058    0.5158   clock reconvergence pessimism
                               -0.0083    0.5075   library setup time
    ...
                                          0.3308   slack (MET)

The glitch-free multiplexer's enable path from the synchronized rate select to
the lnk5_clk enable flop, which captures on the falling edge, so it has half a
lnk5_clk period; every eng_clk path has 2.0 ns in half.

Half, hold at the fast corner: slack 9.7 ps
-------------------------------------------

::

  Startpoint: u_release.rel_data[404]$_DFFE_PP_
              (rising edge-triggered flip-flop clocked by eng_clk)
  Endpoint: u_release.skid[0][422]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by eng_clk)
    ...
                      0.0148    0.0014    0.1594 ^ u_release.rel_data[404]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       2    1.1277    0.0133    0.0289    0.1883 v u_release.rel_data[404]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                      0.0133    0.0000    0.1883 v u_release.skid[0][422]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
    ...
                      0.0162    0.0016    0.1881 ^ u_release.skid[0][422]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0080    0.1961   clock uncertainty
                               -0.0245    0.1715   clock reconvergence pessimism
                                0.0071    0.1786   library hold time
    ...
                                          0.0097   slack (MET)

The same scan shift path as in full; the tree is the same in both modes.

Shift, setup at the slow corner: slack 60.8 ps
----------------------------------------------

::

  Startpoint: u_clk_mux.u_rate5_b
              (rising edge-triggered flip-flop clocked by lnk5_clk)
  Endpoint: u_clk_mux.u_en5 (falling edge-triggered flip-flop clocked by lnk5_clk)
    ...
                      0.0493    0.0149    0.0479 ^ u_clk_mux.u_rate5_b/CLK (DFFHQNx1_ASAP7_75t_R)
       1    0.7179    0.0299    0.0878    0.1357 v u_clk_mux.u_rate5_b/QN (DFFHQNx1_ASAP7_75t_R)
       1    0.5939    0.0134    0.0408    0.1766 v _091828_/Y (OR2x2_ASAP7_75t_R)
                      0.0134    0.0001    0.1766 v u_clk_mux.u_en5/D (DFFLQNx1_ASAP7_75t_R)
    ...
                      0.0461    0.0127    0.5400 v u_clk_mux.u_en5/CLK (DFFLQNx1_ASAP7_75t_R)
                               -0.3000    0.2400   clock uncertainty
                                0.0058    0.2458   clock reconvergence pessimism
                               -0.0083    0.2375   library setup time
    ...
                                          0.0608   slack (MET)

The same multiplexer enable path as in half, with the shift mode's 300 ps of
setup uncertainty on lnk5_clk, which keeps its own 1.0 ns period in shift.

Shift, hold at the fast corner: slack 6.0 ps
--------------------------------------------

::

  Startpoint: cpl_data[448] (input port clocked by scan_clk)
  Endpoint: u_ingress.data0[448]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by scan_clk)
    ...
       1   10.9577    0.0347    0.0205    0.1938 v cpl_data[448] (in)
       1    1.0372    0.0076    0.0225    0.2163 v input460/Y (BUFx2_ASAP7_75t_R)
       1    0.6454    0.0064    0.0132    0.2295 v _111038_/Y (AO32x1_ASAP7_75t_R)
                      0.0064    0.0000    0.2295 v u_ingress.data0[448]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
    ...
                      0.0203    0.0024    0.2078 ^ u_ingress.data0[448]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0080    0.2158   clock uncertainty
                                0.0000    0.2158   clock reconvergence pessimism
                                0.0077    0.2235   library hold time
    ...
                                          0.0060   slack (MET)

A completion data input against scan_clk in capture: the port's minimum input
delay of 0 and its buffer and one AO32 reach the ingress register 6.0 ps after
the hold edge.

