Worst paths of the sign-off run
===============================

The worst setup path of each mode at the slow corner and the worst hold path
of each mode at the fast corner, from the timing reports of the whole sign-off
run with ``--record`` of ``make signoff`` at commit d507909, the layout of
release 1.3. Each excerpt keeps the launch clock at the startpoint (for an
input, the reference pin that its delay counts from), the largest arcs of the
data path, the endpoint, the capture clock and the check, and was cut from the
reports by ``runs/worst_paths.py``. Times are in ns. The line under each
excerpt says what limits the path.

Full, setup at the slow corner: slack 77.8 ps
---------------------------------------------

::

  Startpoint: u_bank_array.g_bank[4].buf_valid0$_DFF_P_
              (rising edge-triggered flip-flop clocked by eng_clk)
  Endpoint: u_release.g_plan[7].u_plan.g_slice[0].q_reg[4]$_DFF_P_
            (rising edge-triggered flip-flop clocked by eng_clk)
    ...
                      0.0269    0.0009    0.3133 ^ u_bank_array.g_bank[4].buf_valid0$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       4    3.3063    0.0599    0.1090    0.4222 v u_bank_array.g_bank[4].buf_valid0$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       1    6.4580    0.0306    0.0465    0.4688 v _098042_/Y (MAJx3_ASAP7_75t_SL)
    ...
       2    1.2551    0.0199    0.0448    0.9311 v _123774_/Y (OA211x2_ASAP7_75t_L)
    ...
       3    1.6586    0.0249    0.0417    1.0035 v _123917_/Y (AO332x1_ASAP7_75t_SL)
       2    2.9174    0.0252    0.0466    1.0501 v _123923_/Y (OA211x2_ASAP7_75t_SL)
    ...
                      0.0124    0.0001    1.1318 ^ u_release.g_plan[7].u_plan.g_slice[0].q_reg[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    ...
                      0.0323    0.0021    1.2491 ^ u_release.g_plan[7].u_plan.g_slice[0].q_reg[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                               -0.0300    1.2191   clock uncertainty
                                0.0187    1.2378   clock reconvergence pessimism
                               -0.0282    1.2096   library setup time
    ...
                                          0.0778   slack (MET)

Bank 4's write buffer valid bit into the release's plan register of stream 7,
through the arbiter's bank busy terms. The valid bit's leaf is one that the
clock balance delayed, so it launches about 36 ps later than the tree
builder left it.

Full, hold at the fast corner: slack 7.0 ps
-------------------------------------------

::

  Startpoint: u_ingress.bw_data[354]$_DFF_P_
              (rising edge-triggered flip-flop clocked by eng_clk)
  Endpoint: u_bank_array.g_bank[2].u_ram.u_ram
            (rising edge-triggered flip-flop clocked by eng_clk)
    ...
                      0.0179    0.0011    0.1635 ^ u_ingress.bw_data[354]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       3    3.8544    0.0329    0.0472    0.2107 ^ u_ingress.bw_data[354]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       1    0.5959    0.0075    0.0190    0.2297 ^ _115159_/Y (OA332x1_ASAP7_75t_R)
       1    0.6740    0.0053    0.0118    0.2415 ^ hold18895/Y (BUFx2_ASAP7_75t_R)
       1    7.9956    0.0455    0.0183    0.2598 v _115160_/Y (INVx1_ASAP7_75t_R)
                      0.0349    0.0038    0.2636 v u_bank_array.g_bank[2].u_ram.u_ram/wd_in[98] (fakeram_256x128)
    ...
                      0.0146    0.0033    0.2097 ^ u_bank_array.g_bank[2].u_ram.u_ram/clk (fakeram_256x128)
                                0.0080    0.2177   clock uncertainty
                               -0.0111    0.2066   clock reconvergence pessimism
                                0.0500    0.2566   library hold time
    ...
                                          0.0070   slack (MET)

A bank write register of the ingress into bank 2's write data pin, through
its selection cell, a hold buffer and the pin's inverter, against the SRAM
view's 50 ps hold time. The SRAM view is typical only, so the figure is an
estimate.

Half, setup at the slow corner: slack 332.3 ps
----------------------------------------------

::

  Startpoint: u_clk_mux.u_en4_b
              (rising edge-triggered flip-flop clocked by lnk5_clk)
  Endpoint: u_clk_mux.u_en5 (falling edge-triggered flip-flop clocked by lnk5_clk)
    ...
                      0.0445    0.0133    0.0463 ^ u_clk_mux.u_en4_b/CLK (DFFHQNx1_ASAP7_75t_R)
       1    0.6423    0.0289    0.0856    0.1318 v u_clk_mux.u_en4_b/QN (DFFHQNx1_ASAP7_75t_R)
       1    0.7595    0.0141    0.0411    0.1730 v _088308_/Y (OR2x2_ASAP7_75t_R)
                      0.0141    0.0001    0.1731 v u_clk_mux.u_en5/D (DFFLQNx1_ASAP7_75t_R)
    ...
                      0.0413    0.0112    0.5385 v u_clk_mux.u_en5/CLK (DFFLQNx1_ASAP7_75t_R)
                               -0.0300    0.5085   clock uncertainty
                                0.0058    0.5143   clock reconvergence pessimism
                               -0.0089    0.5054   library setup time
    ...
                                          0.3323   slack (MET)

The glitch-free multiplexer's enable path from the synchronized rate select to
the lnk5_clk enable flop, which captures on the falling edge, so it has half a
lnk5_clk period; every eng_clk path has 2.0 ns in half.

Half, hold at the fast corner: slack 7.0 ps
-------------------------------------------

::

  Startpoint: u_ingress.bw_data[354]$_DFF_P_
              (rising edge-triggered flip-flop clocked by eng_clk)
  Endpoint: u_bank_array.g_bank[2].u_ram.u_ram
            (rising edge-triggered flip-flop clocked by eng_clk)
    ...
                      0.0179    0.0011    0.1619 ^ u_ingress.bw_data[354]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       3    3.8544    0.0329    0.0472    0.2091 ^ u_ingress.bw_data[354]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       1    0.5959    0.0075    0.0190    0.2281 ^ _115159_/Y (OA332x1_ASAP7_75t_R)
       1    0.6740    0.0053    0.0118    0.2399 ^ hold18895/Y (BUFx2_ASAP7_75t_R)
       1    7.9956    0.0455    0.0183    0.2582 v _115160_/Y (INVx1_ASAP7_75t_R)
                      0.0349    0.0038    0.2620 v u_bank_array.g_bank[2].u_ram.u_ram/wd_in[98] (fakeram_256x128)
    ...
                      0.0146    0.0033    0.2072 ^ u_bank_array.g_bank[2].u_ram.u_ram/clk (fakeram_256x128)
                                0.0080    0.2152   clock uncertainty
                               -0.0102    0.2050   clock reconvergence pessimism
                                0.0500    0.2550   library hold time
    ...
                                          0.0070   slack (MET)

The same write data path as in full; the tree is the same in both modes.

Shift, setup at the slow corner: slack 62.3 ps
----------------------------------------------

::

  Startpoint: u_clk_mux.u_en4_b
              (rising edge-triggered flip-flop clocked by lnk5_clk)
  Endpoint: u_clk_mux.u_en5 (falling edge-triggered flip-flop clocked by lnk5_clk)
    ...
                      0.0445    0.0133    0.0463 ^ u_clk_mux.u_en4_b/CLK (DFFHQNx1_ASAP7_75t_R)
       1    0.6423    0.0289    0.0856    0.1318 v u_clk_mux.u_en4_b/QN (DFFHQNx1_ASAP7_75t_R)
       1    0.7595    0.0141    0.0411    0.1730 v _088308_/Y (OR2x2_ASAP7_75t_R)
                      0.0141    0.0001    0.1731 v u_clk_mux.u_en5/D (DFFLQNx1_ASAP7_75t_R)
    ...
                      0.0413    0.0112    0.5385 v u_clk_mux.u_en5/CLK (DFFLQNx1_ASAP7_75t_R)
                               -0.3000    0.2385   clock uncertainty
                                0.0058    0.2443   clock reconvergence pessimism
                               -0.0089    0.2354   library setup time
    ...
                                          0.0623   slack (MET)

The same multiplexer enable path as in half, with the shift mode's 300 ps of
setup uncertainty on lnk5_clk, which keeps its own 1.0 ns period in shift.

Shift, hold at the fast corner: slack 7.0 ps
--------------------------------------------

::

  Startpoint: u_ingress.bw_data[354]$_DFF_P_
              (rising edge-triggered flip-flop clocked by scan_clk)
  Endpoint: u_bank_array.g_bank[2].u_ram.u_ram
            (rising edge-triggered flip-flop clocked by scan_clk)
    ...
                      0.0179    0.0011    0.1740 ^ u_ingress.bw_data[354]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       3    3.8544    0.0329    0.0472    0.2212 ^ u_ingress.bw_data[354]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       1    0.5959    0.0075    0.0190    0.2402 ^ _115159_/Y (OA332x1_ASAP7_75t_R)
       1    0.6740    0.0053    0.0118    0.2520 ^ hold18895/Y (BUFx2_ASAP7_75t_R)
       1    7.9956    0.0455    0.0183    0.2703 v _115160_/Y (INVx1_ASAP7_75t_R)
                      0.0349    0.0038    0.2741 v u_bank_array.g_bank[2].u_ram.u_ram/wd_in[98] (fakeram_256x128)
    ...
                      0.0146    0.0033    0.2211 ^ u_bank_array.g_bank[2].u_ram.u_ram/clk (fakeram_256x128)
                                0.0080    0.2291   clock uncertainty
                               -0.0120    0.2171   clock reconvergence pessimism
                                0.0500    0.2671   library hold time
    ...
                                          0.0070   slack (MET)

The same write data path, now clocked by scan_clk on both trees.
