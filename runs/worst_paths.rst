Worst paths of the sign-off run
===============================

The worst setup path of each mode at the slow corner and the worst hold path
of each mode at the fast corner, from the timing reports of the whole sign-off
run with ``--record`` of ``make signoff`` at commit c4bddba, the layout of
release 1.2. Each excerpt keeps the launch clock at the startpoint (for an
input, the reference pin that its delay counts from), the largest arcs of the
data path, the endpoint, the capture clock and the check, and was cut from the
reports by ``runs/worst_paths.py``. Times are in ns. The line under each
excerpt says what limits the path.

Full, setup at the slow corner: slack 89.0 ps
---------------------------------------------

::

  Startpoint: rel_ready (input port clocked by eng_clk)
  Endpoint: u_release.skid_count[1]$_DFF_P_
            (rising edge-triggered flip-flop clocked by eng_clk)
    ...
       1    0.6779    0.0124    0.0370    0.0696 ^ u_clk_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
       2    4.1724    0.0170    0.0337    0.8757 v input632/Y (BUFx3_ASAP7_75t_SL)
       4    3.1476    0.0196    0.0294    0.9051 v _087698_/Y (OR2x2_ASAP7_75t_SL)
       2    2.8444    0.0188    0.0272    0.9323 v _100100_/Y (AND2x2_ASAP7_75t_SL)
    ...
       1    1.9319    0.0757    0.0465    1.0199 ^ _109869_/CON (FAx1_ASAP7_75t_L)
    ...
       1    0.5656    0.0112    0.0326    1.1025 ^ hold17838/Y (BUFx2_ASAP7_75t_R)
                      0.0112    0.0000    1.1025 ^ u_release.skid_count[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    ...
                      0.0221    0.0009    1.2427 ^ u_release.skid_count[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                               -0.0300    1.2127   clock uncertainty
                                0.0115    1.2242   clock reconvergence pessimism
                               -0.0327    1.1915   library setup time
    ...
                                          0.0890   slack (MET)

The release's ``rel_ready``, at 55% input delay, through the skid count's
increment and decrement (full adders) to ``skid_count``. Through ``take`` it
also reaches the skid pointers, ``rel_valid`` and the enable of the output
register's leaf gates.

Full, hold at the fast corner: slack 8.3 ps
-------------------------------------------

::

  Startpoint: u_release.u_read.g_slice[1].q_reg[13]$_DFF_P_
              (rising edge-triggered flip-flop clocked by eng_clk)
  Endpoint: u_stream_lists.tail[62]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by eng_clk)
    ...
                      0.0189    0.0043    0.1626 ^ u_release.u_read.g_slice[1].q_reg[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       2    1.0916    0.0152    0.0371    0.1998 v u_release.u_read.g_slice[1].q_reg[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                      0.0152    0.0001    0.1998 v u_stream_lists.tail[62]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
    ...
                      0.0177    0.0021    0.1875 ^ u_stream_lists.tail[62]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0080    0.1955   clock uncertainty
                               -0.0112    0.1843   clock reconvergence pessimism
                                0.0072    0.1915   library hold time
    ...
                                          0.0083   slack (MET)

A scan shift path from the release's read register into the stream lists'
tail, QN straight into the next flop's SI with no cell between; the early
derate on the shared clock path and the 8 ps hold uncertainty leave it 8.3 ps.

Half, setup at the slow corner: slack 334.4 ps
----------------------------------------------

::

  Startpoint: u_clk_mux.u_rate5_b
              (rising edge-triggered flip-flop clocked by lnk5_clk)
  Endpoint: u_clk_mux.u_en5 (falling edge-triggered flip-flop clocked by lnk5_clk)
    ...
                      0.0453    0.0136    0.0462 ^ u_clk_mux.u_rate5_b/CLK (DFFHQNx1_ASAP7_75t_R)
       1    0.5598    0.0278    0.0848    0.1310 v u_clk_mux.u_rate5_b/QN (DFFHQNx1_ASAP7_75t_R)
       1    0.6146    0.0134    0.0402    0.1712 v _082866_/Y (OR2x2_ASAP7_75t_R)
                      0.0134    0.0000    0.1712 v u_clk_mux.u_en5/D (DFFLQNx1_ASAP7_75t_R)
    ...
                      0.0421    0.0115    0.5385 v u_clk_mux.u_en5/CLK (DFFLQNx1_ASAP7_75t_R)
                               -0.0300    0.5085   clock uncertainty
                                0.0058    0.5143   clock reconvergence pessimism
                               -0.0087    0.5056   library setup time
    ...
                                          0.3344   slack (MET)

The glitch-free multiplexer's enable path from the synchronized rate select to
the lnk5_clk enable flop, which captures on the falling edge, so it has half a
lnk5_clk period; every eng_clk path has 2.0 ns in half.

Half, hold at the fast corner: slack 8.3 ps
-------------------------------------------

::

  Startpoint: u_release.u_read.g_slice[1].q_reg[13]$_DFF_P_
              (rising edge-triggered flip-flop clocked by eng_clk)
  Endpoint: u_stream_lists.tail[62]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by eng_clk)
    ...
                      0.0189    0.0043    0.1606 ^ u_release.u_read.g_slice[1].q_reg[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       2    1.0916    0.0152    0.0371    0.1977 v u_release.u_read.g_slice[1].q_reg[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                      0.0152    0.0001    0.1977 v u_stream_lists.tail[62]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
    ...
                      0.0177    0.0021    0.1845 ^ u_stream_lists.tail[62]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0080    0.1925   clock uncertainty
                               -0.0103    0.1822   clock reconvergence pessimism
                                0.0072    0.1894   library hold time
    ...
                                          0.0083   slack (MET)

The same scan shift path as in full; the tree is the same in both modes.

Shift, setup at the slow corner: slack 64.4 ps
----------------------------------------------

::

  Startpoint: u_clk_mux.u_rate5_b
              (rising edge-triggered flip-flop clocked by lnk5_clk)
  Endpoint: u_clk_mux.u_en5 (falling edge-triggered flip-flop clocked by lnk5_clk)
    ...
                      0.0453    0.0136    0.0462 ^ u_clk_mux.u_rate5_b/CLK (DFFHQNx1_ASAP7_75t_R)
       1    0.5598    0.0278    0.0848    0.1310 v u_clk_mux.u_rate5_b/QN (DFFHQNx1_ASAP7_75t_R)
       1    0.6146    0.0134    0.0402    0.1712 v _082866_/Y (OR2x2_ASAP7_75t_R)
                      0.0134    0.0000    0.1712 v u_clk_mux.u_en5/D (DFFLQNx1_ASAP7_75t_R)
    ...
                      0.0421    0.0115    0.5385 v u_clk_mux.u_en5/CLK (DFFLQNx1_ASAP7_75t_R)
                               -0.3000    0.2385   clock uncertainty
                                0.0058    0.2443   clock reconvergence pessimism
                               -0.0087    0.2356   library setup time
    ...
                                          0.0644   slack (MET)

The same multiplexer enable path as in half, with the shift mode's 300 ps of
setup uncertainty on lnk5_clk, which keeps its own 1.0 ns period in shift.

Shift, hold at the fast corner: slack 8.3 ps
--------------------------------------------

::

  Startpoint: u_release.u_read.g_slice[1].q_reg[13]$_DFF_P_
              (rising edge-triggered flip-flop clocked by scan_clk)
  Endpoint: u_stream_lists.tail[62]$_DFFE_PP_
            (rising edge-triggered flip-flop clocked by scan_clk)
    ...
                      0.0189    0.0043    0.1696 ^ u_release.u_read.g_slice[1].q_reg[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       2    1.0916    0.0152    0.0371    0.2067 v u_release.u_read.g_slice[1].q_reg[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                      0.0152    0.0001    0.2068 v u_stream_lists.tail[62]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
    ...
                      0.0177    0.0021    0.1948 ^ u_stream_lists.tail[62]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                0.0080    0.2028   clock uncertainty
                               -0.0115    0.1913   clock reconvergence pessimism
                                0.0072    0.1985   library hold time
    ...
                                          0.0083   slack (MET)

The same scan shift path, now clocked by scan_clk on both trees.
