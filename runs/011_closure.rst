011: closure on the 1.4:1 die
=============================

The locked limits gained two goals at this point: a die of at most
34,600 um2 and a frame latency of exactly 9,853 cycles. The core stayed as
frozen with the RTL (3,962 sites by 566 rows, 213.948 x 152.82 um), but the
die around it was 218.268 x 157.14 um, 1.389:1, because the margin was
2.16 um on every side. This record covers the new outline, the port buffer
that the first sign-off of it missed, and the whole sign-off that closed it.

Outline
-------

The floorplan now widens the west and east margins to the nearest site that
makes the die 1.4:1, 3.024 um each, and keeps 2.16 um at the south and
north. The die is 219.996 x 157.14 um, 1.4000:1 and 34,570 um2. Macros,
straps and pins follow from the same scripts, relative to the core, and the
M9 feed points of the drop analysis moved 0.864 um east with the straps.
The floorplan check prints the die's and the core's aspect and fails a die
that is off 1.4:1 by more than one site. On the final DEF of record 008 it
reads::

   die 218.268 x 157.140 um, aspect 1.3890, area 34299 um2; core margins west 2.160 east 2.160 south 2.160 north 2.160 um
   FAIL die aspect 1.3890, not 1.40: width 218.268 um against 219.996 um
   floorplan check: FAIL, 1 failures

and on this run's final DEF::

   die 219.996 x 157.140 um, aspect 1.4000, area 34570 um2; core margins west 3.024 east 3.024 south 2.160 north 2.160 um
   core 213.95 x 152.82 um, aspect 1.400, cells 13593 um2, macros 7900 um2, utilization 65.7%
   SLVT 9473 of 81139 cells, 11.7%
   floorplan check: PASS, 0 failures

The check now also fails a final utilization under 65.5% and two macros
that overlap.

.. image:: final.png
   :width: 480

Port buffer
-----------

The first whole sign-off of the 1.4:1 layout, with the hold repair of
record 010, failed one item::

   FAIL  electrical   12 of 13 items passed, 290 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: axil_rst_n

Detailed placement had put a buffer at ``axil_rst_n``, and a setup repair
after the clock tree took it out and left the pin on a NOR gate and the
reset synchronizer. The buffer at each port is now ``dont_touch`` from the
end of detailed placement. The placement up to that point is unchanged, and
the layout after it has 5,290 hold buffers and no router marker.

Sign-off
--------

``make gds project-checks views`` from an empty build folder at commit
fe5aa30 rebuilt the layout (3 min 36 s for synthesis to GDS and the
project's checks, 12 min 46 s with the views), and the layout is identical
to the one built in the working folder. ``signoff run signoff/fltx.toml
--record`` on it gave::

   PASS  electrical   13 of 13 items passed, 373 s
   PASS  slack        42 of 42 items passed, 393 s
   PASS  goals        4 of 4 items passed, 0 s
           die_area_um2 34570 (at most 34600); bench_frame_latency_cycles 9853 (at least 9853, at most 9853)
   PASS  faults       7 of 7 items passed, 68 s
   PASS  ir           2 of 2 items passed, 1217 s
   SIGNOFF PASS fltx: 30 passed; not applicable: frozen, antenna, levels, record

The run took 21 min 42 s. The faults check planted each of the seven
damages of the project's own checks (scan chain, unreset control register,
SLVT share, die aspect, macro in its halo, delayed clock branch, weak clock
leaf driver) in a copy and saw each check fail. Worst slack by clock in
``func`` (ps):

========  ==========  ==========  ==========  ==========  ==========  ==========
Clock     Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
========  ==========  ==========  ==========  ==========  ==========  ==========
core_clk  +12.5       +211.8      +255.5      +13.7       +8.7        +3.7
axil_clk  +282.3      +408.8      +479.1      +26.3       +11.0       +5.0
mac_clk   +385.8      +431.1      +456.0      +17.3       +11.5       +5.0
========  ==========  ==========  ==========  ==========  ==========  ==========

The worst paths at the slow corner for setup and at the fast corner for hold
follow, from sign-off's reports, with the fanout, capacitance and slew
columns left out. Times are in ns.

core_clk, setup at SS, func: +12.5 ps

::

   Startpoint: u_solver.g_lane[0].u_lane.im_im_low[0]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_solver.g_lane[0].u_lane.product_re[26]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
      Delay      Time   Description
     0.0000    0.0000   clock core_clk (rise edge)
     0.0000    0.0000   clock source latency
     0.0183    0.0183   ^ core_clk (in)
     0.0307    0.0490   ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0377    0.0867   ^ clkbuf_1_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0329    0.1197   ^ clkbuf_2_1_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0291    0.1488   ^ clkbuf_4_6__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0362    0.1850   ^ clkbuf_leaf_11_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0344    0.2194   ^ clkbuf_6_21__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0370    0.2565   ^ clkbuf_leaf_82_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0020    0.2585   ^ u_solver.g_lane[0].u_lane.im_im_low[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
     0.0709    0.3293   ^ u_solver.g_lane[0].u_lane.im_im_low[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
     0.0257    0.3550   v _093407_/Y (NOR2x1_ASAP7_75t_SL)
     0.0337    0.3887   v _107029_/Y (OA22x2_ASAP7_75t_SL)
     0.0265    0.4152   v remap5670/Y (MAJx2_ASAP7_75t_SL)
     0.0277    0.4429   v remap5671/Y (MAJx2_ASAP7_75t_SL)
     0.0290    0.4719   ^ _117406_/CON (FAx1_ASAP7_75t_SL)
     0.0278    0.4997   v _124315_/CON (FAx1_ASAP7_75t_SL)
     0.0359    0.5356   v _127637_/Y (MAJx2_ASAP7_75t_SL)
     0.0304    0.5660   v _130576_/Y (MAJx2_ASAP7_75t_SL)
     0.0302    0.5962   v _130578_/Y (MAJx2_ASAP7_75t_SL)
     0.0281    0.6243   v _130580_/Y (MAJx2_ASAP7_75t_SL)
     0.0321    0.6564   ^ _131879_/CON (FAx1_ASAP7_75t_L)
     0.0096    0.6660   v _131880_/Y (INVx2_ASAP7_75t_SL)
     0.0317    0.6977   ^ _132398_/CON (FAx1_ASAP7_75t_L)
     0.0224    0.7201   ^ _132425_/Y (AO21x1_ASAP7_75t_SL)
     0.0272    0.7473   ^ _132564_/Y (AO21x1_ASAP7_75t_SL)
     0.0302    0.7775   ^ remap5048/Y (AO31x2_ASAP7_75t_L)
     0.0131    0.7905   v _132568_/Y (AOI21x1_ASAP7_75t_L)
     0.0208    0.8114   ^ _132577_/Y (AOI21x1_ASAP7_75t_L)
     0.0159    0.8273   v _132579_/Y (OAI21x1_ASAP7_75t_SL)
     0.0179    0.8452   ^ _132580_/Y (OAI21x1_ASAP7_75t_SL)
     0.0120    0.8572   v _132586_/Y (AOI21x1_ASAP7_75t_L)
     0.0362    0.8934   v remap5845/Y (MAJx2_ASAP7_75t_L)
     0.0318    0.9253   v remap5850/Y (MAJx2_ASAP7_75t_L)
     0.0000    0.9253   v u_solver.g_lane[0].u_lane.product_re[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
               0.9253   data arrival time
     0.7407    0.7407   clock core_clk (rise edge)
     0.0000    0.7407   clock source latency
     0.0156    0.7563   ^ core_clk (in)
     0.0272    0.7835   ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0330    0.8165   ^ clkbuf_1_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0282    0.8447   ^ clkbuf_2_1_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0203    0.8651   ^ clkbuf_4_5__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0213    0.8864   ^ clkbuf_leaf_9_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0211    0.9074   ^ clkbuf_6_14_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0198    0.9273   ^ clkbuf_7_5__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0291    0.9563   ^ clkbuf_leaf_190_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0025    0.9588   ^ u_solver.g_lane[0].u_lane.product_re[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -0.0220    0.9368   clock uncertainty
     0.0156    0.9525   clock reconvergence pessimism
    -0.0146    0.9379   library setup time
               0.9379   data required time
               0.9379   data required time
              -0.9253   data arrival time
               0.0125   slack (MET)

axil_clk, setup at SS, func: +282.3 ps

::

   Startpoint: u_core_reset.u_sync.stable$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_regs.state[0]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by axil_clk)
      Delay      Time   Description
     0.7407    0.7407   clock core_clk (rise edge)
     0.0000    0.7407   clock source latency
     0.0183    0.7590   ^ core_clk (in)
     0.0307    0.7897   ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0377    0.8274   ^ clkbuf_1_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0329    0.8604   ^ clkbuf_2_1_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0237    0.8840   ^ clkbuf_4_5__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0254    0.9094   ^ clkbuf_leaf_9_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0252    0.9346   ^ clkbuf_6_15_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0252    0.9598   ^ clkbuf_7_6__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0367    0.9965   ^ clkbuf_leaf_195_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0024    0.9989   ^ u_core_reset.u_sync.stable$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_L)
     0.0640    1.0629   v u_core_reset.u_sync.stable$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
     0.0255    1.0884   ^ _101898_/Y (AOI21x1_ASAP7_75t_SL)
     0.0096    1.0981   v _101902_/Y (INVx1_ASAP7_75t_SL)
     0.0384    1.1365   v rebuffer2243/Y (BUFx3_ASAP7_75t_L)
     0.0425    1.1789   ^ rebuffer2237/Y (INVx5_ASAP7_75t_L)
     0.0433    1.2223   ^ _114764_/Y (AO21x1_ASAP7_75t_L)
     0.0332    1.2555   ^ _121479_/Y (AND3x1_ASAP7_75t_L)
     0.0109    1.2664   v _121480_/Y (INVx1_ASAP7_75t_L)
     0.0430    1.3093   v _121485_/Y (AO221x1_ASAP7_75t_L)
     0.0133    1.3227   ^ _121486_/Y (INVx1_ASAP7_75t_L)
     0.0288    1.3515   ^ _121487_/Y (AO32x1_ASAP7_75t_L)
     0.0001    1.3515   ^ u_regs.state[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
               1.3515   data arrival time
     1.4814    1.4814   clock axil_clk (rise edge)
     0.0000    1.4814   clock source latency
     0.0042    1.4856   ^ axil_clk (in)
     0.0168    1.5023   ^ axil_clock_delay_105368/Y (BUFx12f_ASAP7_75t_L)
     0.0150    1.5173   ^ axil_clock_delay_95367/Y (BUFx12f_ASAP7_75t_L)
     0.0149    1.5322   ^ axil_clock_delay_85366/Y (BUFx12f_ASAP7_75t_L)
     0.0148    1.5469   ^ axil_clock_delay_75365/Y (BUFx12f_ASAP7_75t_L)
     0.0146    1.5616   ^ axil_clock_delay_65364/Y (BUFx12f_ASAP7_75t_L)
     0.0146    1.5762   ^ axil_clock_delay_55363/Y (BUFx12f_ASAP7_75t_L)
     0.0149    1.5911   ^ axil_clock_delay_45362/Y (BUFx12f_ASAP7_75t_L)
     0.0147    1.6058   ^ axil_clock_delay_35361/Y (BUFx12f_ASAP7_75t_L)
     0.0146    1.6204   ^ axil_clock_delay_25360/Y (BUFx12f_ASAP7_75t_L)
     0.0147    1.6351   ^ axil_clock_delay_15359/Y (BUFx12f_ASAP7_75t_L)
     0.0151    1.6502   ^ axil_clock_delay_05358/Y (BUFx12f_ASAP7_75t_L)
     0.0213    1.6715   ^ clkbuf_0_axil_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0269    1.6983   ^ clkbuf_leaf_2_axil_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0012    1.6995   ^ u_regs.state[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    -0.0420    1.6575   inter-clock uncertainty
     0.0000    1.6575   clock reconvergence pessimism
    -0.0237    1.6338   library setup time
               1.6338   data required time
               1.6338   data required time
              -1.3515   data arrival time
               0.2823   slack (MET)

mac_clk, setup at SS, func: +385.8 ps

::

   Startpoint: u_ingress.s_axis_tready$_DFF_P_
               (rising edge-triggered flip-flop clocked by mac_clk)
   Endpoint: s_axis_tready (output port clocked by mac_clk)
      Delay      Time   Description
     0.0000    0.0000   clock mac_clk (rise edge)
     0.0000    0.0000   clock source latency
     0.0054    0.0054   ^ mac_clk (in)
     0.0264    0.0318   ^ clkbuf_0_mac_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0358    0.0675   ^ clkbuf_2_2__f_mac_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0382    0.1058   ^ clkbuf_leaf_16_mac_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0021    0.1079   ^ u_ingress.s_axis_tready$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0704    0.1783   v u_ingress.s_axis_tready$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.0334    0.2117   ^ _084464_/Y (INVx1_ASAP7_75t_L)
     0.0374    0.2491   ^ output3624/Y (BUFx2_ASAP7_75t_L)
     0.0005    0.2497   ^ s_axis_tready (out)
               0.2497   data arrival time
     1.0000    1.0000   clock mac_clk (rise edge)
     0.0000    1.0000   clock source latency
     0.0054    1.0054   ^ mac_clk (in)
     0.0264    1.0318   ^ clkbuf_0_mac_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0358    1.0675   ^ clkbuf_2_2__f_mac_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0386    1.1061   ^ clkbuf_leaf_20_mac_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0013    1.1074   ^ u_ingress.u_fifo.storage[6][16]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    -0.0220    1.0854   clock uncertainty
     0.0000    1.0854   clock reconvergence pessimism
    -0.4500    0.6354   output external delay
               0.6354   data required time
               0.6354   data required time
              -0.2497   data arrival time
               0.3858   slack (MET)

core_clk, hold at FF, func: +3.7 ps

::

   Startpoint: u_solver.g_lane[7].u_lane.u_table.wdata_q[2]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_solver.g_lane[6].u_lane.u_table.wdata_q[0]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
      Delay      Time   Description
     0.0000    0.0000   clock core_clk (rise edge)
     0.0000    0.0000   clock source latency
     0.0093    0.0093   ^ core_clk (in)
     0.0136    0.0229   ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0211    0.0440   ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0164    0.0604   ^ clkbuf_2_2_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0166    0.0770   ^ clkbuf_4_7__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0152    0.0922   ^ clkbuf_leaf_12_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0185    0.1107   ^ clkbuf_6_23__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0186    0.1294   ^ clkbuf_leaf_89_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0018    0.1312   ^ u_solver.g_lane[7].u_lane.u_table.wdata_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0369    0.1681   v u_solver.g_lane[7].u_lane.u_table.wdata_q[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.0008    0.1690   v u_solver.g_lane[6].u_lane.u_table.wdata_q[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
               0.1690   data arrival time
     0.0000    0.0000   clock core_clk (rise edge)
     0.0000    0.0000   clock source latency
     0.0107    0.0107   ^ core_clk (in)
     0.0152    0.0259   ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0246    0.0506   ^ clkbuf_1_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0191    0.0697   ^ clkbuf_2_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0194    0.0891   ^ clkbuf_4_2__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0211    0.1102   ^ clkbuf_leaf_5_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0208    0.1310   ^ clkbuf_6_7__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0212    0.1522   ^ clkbuf_leaf_52_core_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0016    0.1538   ^ u_solver.g_lane[6].u_lane.u_table.wdata_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0080    0.1618   clock uncertainty
    -0.0031    0.1587   clock reconvergence pessimism
     0.0066    0.1653   library hold time
               0.1653   data required time
               0.1653   data required time
              -0.1690   data arrival time
               0.0037   slack (MET)

axil_clk, hold at FF, func: +5.0 ps

::

   Startpoint: s_axil_wstrb[3] (input port clocked by axil_clk)
   Endpoint: u_regs.wstrb_q[3]$_DFF_P_
             (rising edge-triggered flip-flop clocked by axil_clk)
      Delay      Time   Description
     0.0000    0.0000   clock axil_clk (rise edge)
     0.0000    0.0000   clock source latency
     0.0026    0.0026   ^ axil_clk (in)
     0.0097    0.0123   ^ axil_clock_delay_105368/Y (BUFx12f_ASAP7_75t_L)
     0.0092    0.0215   ^ axil_clock_delay_95367/Y (BUFx12f_ASAP7_75t_L)
     0.0092    0.0307   ^ axil_clock_delay_85366/Y (BUFx12f_ASAP7_75t_L)
     0.0091    0.0398   ^ axil_clock_delay_75365/Y (BUFx12f_ASAP7_75t_L)
     0.0090    0.0488   ^ axil_clock_delay_65364/Y (BUFx12f_ASAP7_75t_L)
     0.0088    0.0576   ^ axil_clock_delay_55363/Y (BUFx12f_ASAP7_75t_L)
     0.0093    0.0668   ^ axil_clock_delay_45362/Y (BUFx12f_ASAP7_75t_L)
     0.0090    0.0759   ^ axil_clock_delay_35361/Y (BUFx12f_ASAP7_75t_L)
     0.0089    0.0848   ^ axil_clock_delay_25360/Y (BUFx12f_ASAP7_75t_L)
     0.0090    0.0938   ^ axil_clock_delay_15359/Y (BUFx12f_ASAP7_75t_L)
     0.0091    0.1029   ^ axil_clock_delay_05358/Y (BUFx12f_ASAP7_75t_L)
     0.0129    0.1157   ^ clkbuf_0_axil_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0152    0.1310   ^ clkbuf_leaf_1_axil_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0022    0.1332   ^ u_regs.limit[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     0.0000    0.1332   v input external delay
     0.0006    0.1338   v s_axil_wstrb[3] (in)
     0.0138    0.1476   v hold11111/Y (BUFx4_ASAP7_75t_L)
     0.0140    0.1616   v hold11112/Y (BUFx4_ASAP7_75t_L)
     0.0104    0.1720   v input3426/Y (BUFx2_ASAP7_75t_L)
     0.0001    0.1721   v u_regs.wstrb_q[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
               0.1721   data arrival time
     0.0000    0.0000   clock axil_clk (rise edge)
     0.0000    0.0000   clock source latency
     0.0033    0.0033   ^ axil_clk (in)
     0.0110    0.0143   ^ axil_clock_delay_105368/Y (BUFx12f_ASAP7_75t_L)
     0.0104    0.0248   ^ axil_clock_delay_95367/Y (BUFx12f_ASAP7_75t_L)
     0.0105    0.0352   ^ axil_clock_delay_85366/Y (BUFx12f_ASAP7_75t_L)
     0.0103    0.0455   ^ axil_clock_delay_75365/Y (BUFx12f_ASAP7_75t_L)
     0.0102    0.0557   ^ axil_clock_delay_65364/Y (BUFx12f_ASAP7_75t_L)
     0.0099    0.0657   ^ axil_clock_delay_55363/Y (BUFx12f_ASAP7_75t_L)
     0.0105    0.0762   ^ axil_clock_delay_45362/Y (BUFx12f_ASAP7_75t_L)
     0.0103    0.0864   ^ axil_clock_delay_35361/Y (BUFx12f_ASAP7_75t_L)
     0.0101    0.0965   ^ axil_clock_delay_25360/Y (BUFx12f_ASAP7_75t_L)
     0.0102    0.1068   ^ axil_clock_delay_15359/Y (BUFx12f_ASAP7_75t_L)
     0.0102    0.1170   ^ axil_clock_delay_05358/Y (BUFx12f_ASAP7_75t_L)
     0.0149    0.1319   ^ clkbuf_0_axil_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0197    0.1516   ^ clkbuf_leaf_4_axil_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0013    0.1529   ^ u_regs.wstrb_q[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0080    0.1609   clock uncertainty
     0.0000    0.1609   clock reconvergence pessimism
     0.0063    0.1671   library hold time
               0.1671   data required time
               0.1671   data required time
              -0.1721   data arrival time
               0.0050   slack (MET)

mac_clk, hold at FF, func: +5.0 ps

::

   Startpoint: s_axis_tuser[11] (input port clocked by mac_clk)
   Endpoint: u_ingress.in_user[11]$_DFF_P_
             (rising edge-triggered flip-flop clocked by mac_clk)
      Delay      Time   Description
     0.0000    0.0000   clock mac_clk (rise edge)
     0.0000    0.0000   clock source latency
     0.0025    0.0025   ^ mac_clk (in)
     0.0122    0.0147   ^ clkbuf_0_mac_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0185    0.0332   ^ clkbuf_2_0__f_mac_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0190    0.0522   ^ clkbuf_leaf_3_mac_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0017    0.0539   ^ u_ingress.u_fifo.storage[3][80]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     0.0000    0.0539   v input external delay
     0.0006    0.0545   v s_axis_tuser[11] (in)
     0.0101    0.0646   v input3503/Y (BUFx2_ASAP7_75t_L)
     0.0098    0.0744   v hold11265/Y (BUFx2_ASAP7_75t_L)
     0.0100    0.0843   v hold11266/Y (BUFx2_ASAP7_75t_L)
     0.0001    0.0844   v u_ingress.in_user[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
               0.0844   data arrival time
     0.0000    0.0000   clock mac_clk (rise edge)
     0.0000    0.0000   clock source latency
     0.0032    0.0032   ^ mac_clk (in)
     0.0139    0.0171   ^ clkbuf_0_mac_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0218    0.0389   ^ clkbuf_2_2__f_mac_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0231    0.0621   ^ clkbuf_leaf_18_mac_clk/Y (BUFx12f_ASAP7_75t_L)
     0.0024    0.0645   ^ u_ingress.in_user[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0080    0.0725   clock uncertainty
     0.0000    0.0725   clock reconvergence pessimism
     0.0069    0.0794   library hold time
               0.0794   data required time
               0.0794   data required time
              -0.0844   data arrival time
               0.0050   slack (MET)


Before and after
----------------

Each column is a whole sign-off run, except the middle one, which is the
slack run of record 010 on the 1.4:1 die with the old hold repair.

=================================  ============  ============  ============
Figure                             Record 008    1.4:1 die,    This run
                                                 old hold
                                                 repair
=================================  ============  ============  ============
die (um)                           218.268 x     219.996 x     219.996 x
                                   157.14        157.14        157.14
die aspect                         1.389         1.400         1.400
die area (um2)                     34,299        34,570        34,570
utilization, final layout          66.4%         not measured  65.7%
cells, fill excluded               83,474        not measured  81,139
hold buffers                       8,028         7,815         5,290
sign-off setup slack (ps)          +24.6         +16.4         +12.5
sign-off hold slack (ps)           +4.9          +5.7          +3.7
flow's fast hold on the final      -41.6         +5.3          +5.0
layout (ps)
SLVT share                         13.2%         not measured  11.7%
clock-path slew, worst (ps)        54.2          not measured  50.9
IR drop VDD / VSS                  2.10 / 2.17%  not run       2.10 / 2.12%
power, TT workload (mW)            200.1         not run       200.0
sign-off verdict                   PASS          slack only    PASS
=================================  ============  ============  ============

The setup margin fell by 12 ps from record 008. The tree and the repairs
differ with the die, the port buffers and the hold scheme, and the worst
path is now a lane multiplier's product bit. No run aimed at setup margin,
and it is listed as a weakness in the README.

Not run or not checked
----------------------

The flow's own ECO stage (``make eco``) was not run on this layout, since
sign-off found nothing to repair. The views were built from this layout
(``make views``), and their checks passed.
