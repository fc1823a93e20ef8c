Spare cells at the derivative, and both rounding revisions made again
======================================================================

The derivative ``nsg_s2`` takes its spares by the stages of runs/27, with an
8 by 8 grid (``flow/nsg_s2/spare_settings.tcl``). Its free sites are decap
sites, so the stage records the decaps, takes them out with the fill, places
the spares and puts back every decap whose sites no spare took. Both rounding
revisions are then made again on their base's spare database: ``nsg_eco`` by
``make eco``, ``nsg_s2_eco`` by ``make s2-rounding-views``.

Derivative spares
-----------------

The first placement at the derivative, by the detailed placer at a 50 um
radius, stopped::

    Error: spare_place.tcl, 299 spare: spare_12_nand2_1_0 lies 50.0 um from its cluster point

With the placement of runs/27 (every connected pin clear of released Metal2
and Via1, 75 um radius), the flop of cluster 25 found no place, since
no free site within the radius left its five connected pins clear. The stage
now leaves such a cluster without a flop and says so, as it does for a
cluster without a qualifying leaf.

The first routed layout lost 10 ps on the derivative's worst path, the
sample reset's recovery at ``u_cdc.config_phase_inc[15]``, whose last buffer
(``place13042``, ``sg13g2_buf_1``) drives 0.94 ns of its delay: 0.404 ns
against 0.414 ns before. Its registers sit on no chosen leaf, and the loss
came with the new tie wires beside its net. The specification bounds the
derivative's loss at 15 ps; with the tie cells placed first the final
layout lost 1 ps (0.413 ns).

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - release 1.2
     - with spares
   * - clusters, spare cells, flops
     - 
     - 47, 790, 38
   * - clusters without a flop
     - 
     - 06, 09, 18, 20, 34, 35, 45, 46 (no qualifying leaf), 25 (no place for
       the flop)
   * - farthest logic cell from a cluster point
     - 
     - 186.8 um
   * - decaps
     - 46,283
     - 45,309 (974 displaced, named in ``displaced_decaps.txt``)
   * - worst setup slack
     - +0.414 ns
     - +0.413 ns
   * - worst hold slack
     - +0.023 ns
     - +0.022 ns
   * - nets routed, nets held
     - 
     - 85, 46,078 (``compare_nets``: every held net's wires unchanged)

Over the 38 chosen leaves the clock pin slew moved by -6 to +9 ps, the
insertion delay by -1 to +15 ps and the hold slack at the sinks by +1 to
-6 ps, and no sink kept less than 41 ps.

Patches in the route
--------------------

With the held nets' patches added as special shapes (runs/27), sign-off's
``routing`` check still found Metal2 spacings between a rerouted leaf and a
patch of a held net, 0.17 um apart where the rules ask for 0.21 um, though
the router counted no violation::

    FAIL  routing      5 of 6 items passed, 908 s
            fail rules/Metal_Spacing/Metal2: 1 in .../routing/violations.txt: clknet_2_2__leaf_u_ahb.band_clk and reg_gain_shaped[12] at 346.560 712.085 um
    FAIL  routing      5 of 6 items passed, 143 s
            fail rules/Metal_Spacing/Metal2: 2 in .../routing/violations.txt: clknet_3_5_0_u_cdc.request_clk and config_seed[30] at 443.040 678.905 um, ...

Four trials followed, none of which cleared them:

.. list-table::
   :header-rows: 1

   * - held patches
     - ``nsg`` (sign-off ``routing``)
     - ``nsg_s2``
   * - as special shapes
     - 2 (``config_seed[30]``, ``g_lane[3].u_lane.base_q[10]``)
     - 1 (``reg_gain_shaped[12]``)
   * - 0.06 um wider
     - 3 (``table_rdata[26]`` as well)
     - not run
   * - keyed by the net name without the DEF's escapes, a wrong guess that
       left every bus bit's patches out
     - 2
     - not run
   * - 0.21 um wider
     - 2 (``table_rdata[26]``, ``config_seed[30]``)
     - the router stopped at 4 violations that it counted and could not
       clear
   * - as block obstructions (separate checkout)
     - 2 (``config_seed[30]``, ``g_lane[3].u_lane.base_q[10]``)
     - not run

Each remaining one sits under a Via2 landing whose patch (``RECT ( -100 -570
100 0 )``) reaches down on Metal2 toward the leaf's new wire. The stages keep
the patches as special shapes at their drawn size, and these spacings stay
open (README, Open). runs/29 found the cause: no patch of a bus bit's net was
held in any of these trials, since the names were keyed without the DEF's
escapes.

Whole sign-off
--------------

The spare layouts of both levels (commit ``e384391``) and the remade
``nsg_eco`` were signed off in the development build at four and three jobs.

``nsg``: 27 checks pass, among them ``equiv``, ``rtl``, ``frozen``, ``lvs``,
``slack``, ``electrical``, ``power``, ``ir``, ``bench``, ``gatesim``,
``coverage`` and ``mutants``. The kit's deck finds the two spacings of the
route as ``M2.b``::

    FAIL  drc          3 of 4 items passed, 1312 s
            fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (443.10, 678.90) in nsg, (667.74, ...
    FAIL  goals        3 of 4 items passed, 0 s
            fail spare_cells_added/min: 640 (at least 725)
    FAIL  record       21 of 23 items passed, 0 s
    SIGNOFF FAIL nsg (not signed off): 27 passed; failed: routing, drc, goals, record; ...

The goal had been set to the planned cell count. Sign-off counts 640 of the
726 spares: 86 fewer, the number of tiehi and antenna cells, the two spares
with no pin connected. The goal now holds that count. ``record`` fails until
the recording run writes ``spare_cells_added`` and drops
``window_cells_changed``, which the window change's own record keeps.

``nsg_s2``: 28 checks pass, ``goals`` (696) among them; ``routing`` and
``drc`` fail on the one spacing, and ``record`` as at the base::

    SIGNOFF FAIL nsg_s2 (not signed off): 28 passed; failed: routing, drc, record; ...

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``nsg`` release 1.3
     - ``nsg`` with spares
     - ``nsg_s2`` release 1.3
     - ``nsg_s2`` with spares
   * - setup slack
     - +0.0145 ns
     - +0.0278 ns
     - +0.463 ns
     - +0.4625 ns
   * - hold slack
     - +0.0192 ns
     - +0.0192 ns
     - +0.022 ns
     - +0.0223 ns
   * - power on the workload
     - 37.0 mW
     - 37.1 mW
     - 42.5 mW
     - 42.6 mW
   * - static IR drop
     - 2.60%
     - 2.60%
     - 0.20%
     - 0.20%
   * - cell area
     - 569,836 um2
     - 578,569 um2
     - 
     - 689,557 um2

The own checks at ``nsg`` pass on the spare layout: ``check-spares`` (43
clusters, 726 spares, 38 flops, every logic cell within 176.3 um),
``check-scan`` (8 chains, 38 spare flops off the chains), ``check-gating``
(2921 of 3059 flops, 95.5%), ``check-decaps``, ``check-outline`` and
``check-topmetal2``. ``check-power``, ``check-xprop``, ``check-latency``, the
view checks and the own checks of the other levels were not run in this
session, nor were the bad cases of ``make check-cases``.

``nsg_eco``, remade on the spare base: the patch is that of release 1.3 (126
cells added, 9 removed, ``u_shaper`` states proved after two rounds), routed
with no violation, with nothing to repair (setup +0.028 ns, hold +0.020 ns in
the flow). Its incremental route, which reroutes neighbours as regular nets,
cleared the base's two spacings. Its whole sign-off passed::

    SIGNOFF PASS nsg_eco: 31 passed; not applicable: rebuilt, levels, faults

with ``frozen`` taking the spare base as its start and the nine removed cells
named, ``eco_cells_changed`` 126 against 300, setup +0.0276 ns, hold
+0.0197 ns, 37.2 mW and 2.60% of drop, and ``record`` within its bounds of
the release 1.3 rows. ``nsg_s2_eco``'s patch was proved again on the
spare derivative (four registers rebuilt, as in release 1.3); its layout
stages did not finish in this session.

CI
--

A fresh clone of commit ``1eb6046`` with an empty home folder and an empty
build folder ran ``.ci/run`` in 12 minutes 55 seconds, with nothing else
running on the machine::

    ci: 775 s
    CI PASS: function at every level, flow through global placement at both layouts, early sign-off

The pending rows of the spare layouts' ``routing``, ``drc`` and ``record``
are not among the checks that CI runs.

Leaf tables
-----------

Base
~~~~

From ``build/nsg_spare/leaves.tsv`` of the final stage: sinks after the flop joined, clock pin slew at the slow corner, latest clock arrival at the sinks, worst hold slack at their inputs and worst setup slack through them, before and after (ns).

.. list-table::
   :header-rows: 1

   * - cluster
     - leaf
     - sinks
     - slew
     - insertion
     - hold
     - setup
   * - 00
     - ``clknet_3_4_0_u_classa.u_table.data_clk``
     - 6
     - 0.090 / 0.090
     - 2.976 / 2.977
     - 0.150 / 0.152
     - 2.319 / 2.311
   * - 01
     - ``clknet_3_5__leaf_u_markov.u_table.data_clk``
     - 5
     - 0.033 / 0.034
     - 2.906 / 2.907
     - 0.177 / 0.177
     - 4.152 / 4.154
   * - 02
     - ``clknet_3_7__leaf_u_markov.u_table.capture_clk``
     - 5
     - 0.041 / 0.040
     - 2.943 / 2.943
     - 0.205 / 0.205
     - 3.398 / 3.395
   * - 03
     - ``clknet_3_6_0_u_classa.u_table.capture_clk``
     - 7
     - 0.040 / 0.042
     - 2.908 / 2.912
     - 0.168 / 0.166
     - 1.131 / 1.130
   * - 04
     - ``clknet_3_5_0_u_classa.u_table.capture_clk``
     - 7
     - 0.037 / 0.041
     - 2.914 / 2.919
     - 0.155 / 0.154
     - 2.477 / 2.472
   * - 05
     - ``clknet_3_1_0_u_cdc.request_clk``
     - 7
     - 0.047 / 0.062
     - 3.119 / 3.130
     - 0.103 / 0.095
     - 4.354 / 4.365
   * - 07
     - ``clknet_3_5_0_u_cdc.request_clk``
     - 7
     - 0.074 / 0.083
     - 3.141 / 3.149
     - 0.056 / 0.052
     - 3.046 / 3.040
   * - 08
     - ``clknet_leaf_64_g_lane\[0\].u_lane.clk``
     - 6
     - 0.031 / 0.034
     - 3.029 / 3.034
     - 0.064 / 0.061
     - 0.505 / 0.509
   * - 09
     - ``clknet_2_0__leaf_u_envelope.u_table.capture_clk``
     - 5
     - 0.045 / 0.044
     - 2.916 / 2.915
     - 0.185 / 0.186
     - 1.473 / 1.471
   * - 10
     - ``clknet_2_1__leaf_u_envelope.u_table.data_clk``
     - 5
     - 0.031 / 0.034
     - 2.862 / 2.867
     - 0.171 / 0.171
     - 4.250 / 4.263
   * - 11
     - ``clknet_2_2__leaf_u_envelope.u_table.capture_clk``
     - 5
     - 0.035 / 0.039
     - 2.911 / 2.915
     - 0.126 / 0.124
     - 1.366 / 1.377
   * - 12
     - ``clknet_3_1__leaf_u_burst.u_table0.capture_clk``
     - 5
     - 0.031 / 0.034
     - 2.958 / 2.961
     - 0.187 / 0.185
     - 1.674 / 1.677
   * - 13
     - ``clknet_3_7__leaf_u_burst.u_table0.data_clk``
     - 5
     - 0.030 / 0.032
     - 2.923 / 2.925
     - 0.169 / 0.168
     - 3.770 / 3.781
   * - 14
     - ``clknet_1_1__leaf_u_ahb.g_state\[11\].state_clk``
     - 6
     - 0.039 / 0.041
     - 1.216 / 1.219
     - 0.160 / 0.160
     - 1.082 / 1.093
   * - 15
     - ``clknet_3_4__leaf_u_cdc.hold_clk``
     - 7
     - 0.045 / 0.053
     - 3.201 / 3.210
     - 0.061 / 0.057
     - 3.849 / 3.858
   * - 16
     - ``clknet_3_0__leaf_u_cdc.answer_clk``
     - 6
     - 0.052 / 0.055
     - 3.072 / 3.074
     - 0.159 / 0.159
     - 3.885 / 3.900
   * - 17
     - ``clknet_3_0__leaf_u_ctrl.table_clk``
     - 6
     - 0.037 / 0.039
     - 3.145 / 3.148
     - 0.047 / 0.046
     - 1.540 / 1.537
   * - 18
     - ``clknet_3_2__leaf_u_ctrl.table_clk``
     - 6
     - 0.034 / 0.043
     - 3.144 / 3.155
     - 0.126 / 0.123
     - 1.967 / 1.977
   * - 19
     - ``clknet_leaf_24_impulse_clk_regs``
     - 8
     - 0.035 / 0.041
     - 2.994 / 3.001
     - 0.206 / 0.207
     - 0.659 / 0.646
   * - 21
     - ``clknet_3_0__leaf_u_cdc.hold_clk``
     - 7
     - 0.035 / 0.039
     - 3.181 / 3.185
     - 0.066 / 0.064
     - 3.948 / 3.965
   * - 22
     - ``clknet_3_0__leaf_u_ahb.gain_clk``
     - 5
     - 0.037 / 0.040
     - 1.300 / 1.304
     - 0.141 / 0.139
     - 0.849 / 0.863
   * - 23
     - ``clknet_leaf_14_g_lane\[0\].u_lane.clk``
     - 8
     - 0.037 / 0.041
     - 3.050 / 3.055
     - 0.131 / 0.128
     - 0.977 / 0.969
   * - 24
     - ``clknet_3_6__leaf_u_cdc.answer_clk``
     - 5
     - 0.035 / 0.037
     - 3.055 / 3.057
     - 0.116 / 0.115
     - 2.166 / 2.175
   * - 25
     - ``clknet_4_8_0_u_shaper.active_clk``
     - 7
     - 0.037 / 0.043
     - 2.977 / 2.985
     - 0.171 / 0.166
     - 1.587 / 1.578
   * - 26
     - ``clknet_5_0_0_u_mixer.mixer_clk``
     - 8
     - 0.039 / 0.045
     - 3.014 / 3.020
     - 0.174 / 0.170
     - 1.554 / 1.572
   * - 27
     - ``clknet_5_8_0_u_mixer.mixer_clk``
     - 8
     - 0.041 / 0.051
     - 3.019 / 3.030
     - 0.168 / 0.162
     - 1.905 / 1.892
   * - 28
     - ``clknet_3_6__leaf_u_ctrl.count_clk``
     - 5
     - 0.034 / 0.039
     - 3.129 / 3.135
     - 0.170 / 0.168
     - 2.296 / 2.297
   * - 29
     - ``clknet_4_6_0_u_shaper.active_clk``
     - 7
     - 0.035 / 0.036
     - 2.966 / 2.970
     - 0.186 / 0.183
     - 1.892 / 1.888
   * - 30
     - ``clknet_3_0__leaf_u_shaper.g_section\[0\].section_clk``
     - 5
     - 0.035 / 0.035
     - 3.212 / 3.211
     - 0.180 / 0.181
     - 0.732 / 0.727
   * - 31
     - ``clknet_4_13_0_u_shaper.active_clk``
     - 7
     - 0.043 / 0.044
     - 2.986 / 2.990
     - 0.166 / 0.165
     - 1.635 / 1.632
   * - 32
     - ``clknet_4_9_0_u_shaper.active_clk``
     - 7
     - 0.037 / 0.039
     - 2.974 / 2.978
     - 0.213 / 0.211
     - 1.320 / 1.314
   * - 33
     - ``clknet_4_12__leaf_u_shaper.g_section\[0\].u_coef.capture_clk``
     - 5
     - 0.037 / 0.040
     - 2.943 / 2.948
     - 0.141 / 0.138
     - 3.738 / 3.742
   * - 34
     - ``clknet_4_13__leaf_u_shaper.g_section\[0\].u_coef.capture_clk``
     - 5
     - 0.035 / 0.043
     - 2.942 / 2.952
     - 0.146 / 0.143
     - 3.693 / 3.673
   * - 35
     - ``clknet_5_12_0_u_mixer.mixer_clk``
     - 8
     - 0.063 / 0.068
     - 3.040 / 3.047
     - 0.150 / 0.146
     - 0.577 / 0.583
   * - 36
     - ``clknet_5_20_0_u_mixer.mixer_clk``
     - 8
     - 0.034 / 0.038
     - 3.008 / 3.013
     - 0.157 / 0.155
     - 1.369 / 1.370
   * - 38
     - ``clknet_4_6__leaf_u_shaper.feed_clk``
     - 6
     - 0.035 / 0.040
     - 3.121 / 3.128
     - 0.099 / 0.101
     - 0.567 / 0.571
   * - 39
     - ``clknet_4_14__leaf_u_shaper.feed_clk``
     - 6
     - 0.034 / 0.035
     - 3.127 / 3.129
     - 0.164 / 0.163
     - 0.451 / 0.448
   * - 42
     - ``clknet_5_28_0_u_mixer.mixer_clk``
     - 7
     - 0.041 / 0.042
     - 3.006 / 3.007
     - 0.173 / 0.173
     - 0.765 / 0.797

Derivative
~~~~~~~~~~

From ``build/nsg_s2_spare/leaves.tsv`` of the final stage: sinks after the flop joined, clock pin slew at the slow corner, latest clock arrival at the sinks, worst hold slack at their inputs and worst setup slack through them, before and after (ns).

.. list-table::
   :header-rows: 1

   * - cluster
     - leaf
     - sinks
     - slew
     - insertion
     - hold
     - setup
   * - 00
     - ``clknet_3_1__leaf_u_markov.u_table.data_clk``
     - 5
     - 0.033 / 0.037
     - 2.801 / 2.810
     - 0.167 / 0.165
     - 4.035 / 4.041
   * - 01
     - ``clknet_3_5__leaf_u_markov.u_table.capture_clk``
     - 5
     - 0.034 / 0.037
     - 2.745 / 2.754
     - 0.235 / 0.236
     - 3.042 / 3.061
   * - 02
     - ``clknet_3_3__leaf_u_markov.u_table.data_clk``
     - 5
     - 0.032 / 0.034
     - 2.798 / 2.805
     - 0.171 / 0.171
     - 4.032 / 4.036
   * - 03
     - ``clknet_3_6__leaf_u_markov.u_table.data_clk``
     - 5
     - 0.032 / 0.034
     - 2.800 / 2.808
     - 0.165 / 0.164
     - 3.475 / 3.483
   * - 04
     - ``clknet_3_0__leaf_u_classa.u_table.capture_clk``
     - 7
     - 0.041 / 0.044
     - 2.755 / 2.763
     - 0.147 / 0.146
     - 0.792 / 0.800
   * - 05
     - ``clknet_3_6__leaf_u_classa.u_table.capture_clk``
     - 7
     - 0.034 / 0.036
     - 2.752 / 2.759
     - 0.152 / 0.150
     - 2.204 / 2.201
   * - 07
     - ``clknet_3_1__leaf_u_cdc.request_clk``
     - 7
     - 0.036 / 0.044
     - 2.934 / 2.948
     - 0.047 / 0.041
     - 4.231 / 4.242
   * - 08
     - ``clknet_3_4__leaf_u_cdc.request_clk``
     - 7
     - 0.042 / 0.048
     - 2.933 / 2.943
     - 0.097 / 0.095
     - 3.390 / 3.396
   * - 10
     - ``clknet_2_0__leaf_u_envelope.u_table.capture_clk``
     - 5
     - 0.046 / 0.040
     - 2.787 / 2.786
     - 0.187 / 0.185
     - 1.336 / 1.331
   * - 11
     - ``clknet_2_2__leaf_u_envelope.u_table.capture_clk``
     - 5
     - 0.032 / 0.033
     - 2.775 / 2.780
     - 0.191 / 0.191
     - 1.322 / 1.311
   * - 12
     - ``clknet_2_3__leaf_u_envelope.u_table.data_clk``
     - 5
     - 0.032 / 0.039
     - 2.866 / 2.879
     - 0.123 / 0.119
     - 3.354 / 3.363
   * - 13
     - ``clknet_3_1__leaf_u_burst.u_table0.capture_clk``
     - 5
     - 0.032 / 0.034
     - 2.848 / 2.853
     - 0.130 / 0.129
     - 1.436 / 1.437
   * - 14
     - ``clknet_3_5__leaf_u_burst.u_table0.data_clk``
     - 5
     - 0.033 / 0.034
     - 2.813 / 2.819
     - 0.138 / 0.137
     - 3.849 / 3.853
   * - 15
     - ``clknet_1_0_0_u_ahb.g_state\[10\].state_clk``
     - 6
     - 0.039 / 0.041
     - 1.371 / 1.373
     - 0.160 / 0.159
     - 0.914 / 0.913
   * - 16
     - ``clknet_3_5__leaf_u_cdc.hold_clk``
     - 7
     - 0.043 / 0.050
     - 3.037 / 3.048
     - 0.142 / 0.140
     - 3.113 / 3.128
   * - 17
     - ``clknet_3_4_0_u_ctrl.table_clk``
     - 6
     - 0.043 / 0.047
     - 3.010 / 3.019
     - 0.121 / 0.118
     - 2.289 / 2.297
   * - 19
     - ``clknet_2_1__leaf_u_envelope.u_table.capture_clk``
     - 5
     - 0.034 / 0.038
     - 2.774 / 2.784
     - 0.253 / 0.250
     - 1.201 / 1.183
   * - 21
     - ``clknet_3_2__leaf_u_burst.u_table1.data_clk``
     - 5
     - 0.032 / 0.034
     - 2.807 / 2.814
     - 0.171 / 0.171
     - 2.990 / 2.995
   * - 22
     - ``clknet_3_4__leaf_u_burst.u_table1.data_clk``
     - 5
     - 0.031 / 0.032
     - 2.802 / 2.807
     - 0.172 / 0.171
     - 3.569 / 3.572
   * - 23
     - ``clknet_leaf_17_u_cdc.config_clk``
     - 8
     - 0.040 / 0.044
     - 2.944 / 2.953
     - 0.197 / 0.198
     - 2.312 / 2.306
   * - 24
     - ``clknet_2_2__leaf_u_ahb.band_clk``
     - 5
     - 0.031 / 0.034
     - 1.283 / 1.286
     - 0.199 / 0.198
     - 1.087 / 1.084
   * - 26
     - ``clknet_3_2_0_u_ctrl.table_clk``
     - 6
     - 0.038 / 0.040
     - 3.028 / 3.034
     - 0.084 / 0.084
     - 2.685 / 2.688
   * - 27
     - ``clknet_5_4_0_u_mixer.mixer_clk``
     - 8
     - 0.038 / 0.039
     - 2.916 / 2.921
     - 0.161 / 0.162
     - 1.743 / 1.747
   * - 28
     - ``clknet_5_12_0_u_mixer.mixer_clk``
     - 8
     - 0.036 / 0.039
     - 2.908 / 2.915
     - 0.176 / 0.175
     - 1.770 / 1.772
   * - 29
     - ``clknet_3_2__leaf_u_ctrl.count_clk``
     - 5
     - 0.032 / 0.038
     - 2.936 / 2.946
     - 0.200 / 0.200
     - 1.687 / 1.676
   * - 30
     - ``clknet_3_4__leaf_u_cdc.hold_clk``
     - 7
     - 0.034 / 0.042
     - 3.027 / 3.040
     - 0.118 / 0.114
     - 3.778 / 3.786
   * - 31
     - ``clknet_3_2__leaf_u_cdc.answer_clk``
     - 5
     - 0.031 / 0.034
     - 3.081 / 3.089
     - 0.091 / 0.089
     - 3.582 / 3.588
   * - 32
     - ``clknet_4_12__leaf_u_shaper.g_section\[0\].g_feed.u_gate.gated_clk``
     - 6
     - 0.034 / 0.038
     - 3.067 / 3.076
     - 0.184 / 0.182
     - 0.835 / 0.839
   * - 33
     - ``clknet_4_4__leaf_u_shaper.g_section\[1\].g_feed.u_gate.gated_clk``
     - 6
     - 0.032 / 0.035
     - 3.111 / 3.117
     - 0.226 / 0.225
     - 0.791 / 0.793
   * - 36
     - ``clknet_5_24_0_u_mixer.mixer_clk``
     - 8
     - 0.037 / 0.038
     - 2.915 / 2.921
     - 0.185 / 0.183
     - 1.155 / 1.152
   * - 37
     - ``clknet_4_4__leaf_u_shaper.g_section\[0\].u_coef.capture_clk``
     - 5
     - 0.032 / 0.041
     - 2.904 / 2.919
     - 0.287 / 0.283
     - 2.918 / 2.930
   * - 38
     - ``clknet_5_14_0_u_shaper.active_clk``
     - 7
     - 0.037 / 0.041
     - 2.821 / 2.829
     - 0.200 / 0.197
     - 2.082 / 2.075
   * - 39
     - ``clknet_5_3_0_u_shaper.active_clk``
     - 7
     - 0.034 / 0.037
     - 2.821 / 2.829
     - 0.201 / 0.199
     - 2.223 / 2.218
   * - 40
     - ``clknet_5_5_0_u_shaper.active_clk``
     - 7
     - 0.034 / 0.036
     - 2.818 / 2.822
     - 0.172 / 0.173
     - 2.330 / 2.329
   * - 41
     - ``clknet_5_21_0_u_shaper.active_clk``
     - 7
     - 0.037 / 0.040
     - 2.829 / 2.836
     - 0.197 / 0.195
     - 2.069 / 2.076
   * - 42
     - ``clknet_5_25_0_u_shaper.active_clk``
     - 7
     - 0.034 / 0.035
     - 2.828 / 2.833
     - 0.220 / 0.218
     - 2.286 / 2.278
   * - 43
     - ``clknet_4_10__leaf_u_shaper.g_section\[1\].u_coef.capture_clk``
     - 5
     - 0.030 / 0.031
     - 2.879 / 2.884
     - 0.146 / 0.145
     - 2.824 / 2.828
   * - 44
     - ``clknet_5_31_0_u_mixer.mixer_clk``
     - 7
     - 0.038 / 0.041
     - 2.919 / 2.927
     - 0.171 / 0.168
     - 2.596 / 2.597
