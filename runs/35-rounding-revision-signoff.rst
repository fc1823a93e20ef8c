Rounding revision of the derivative, signed off
================================================

This record covers the last change of the route stage of ``nsg_s2_eco``
(the held clock nets' wires put back from copies), the sign-off of
``nsg_s2_eco`` on the layout that it builds, its own and view checks, and a
run of the derivative's global-route stage that takes the stage's in-session
branch.

Held clock nets: wires put back
-------------------------------

The route stage of commit ``b800304`` (runs/34) took the tree's non-default
rule off the held clock nets while the patch was routed. The router wrote the
wires of 239 of them back with every segment on the default rule (``TAPER``
in the DEF), with unchanged shapes. A sign-off run on that layout (started
with ``--record`` and stopped in ``drc`` and ``mutants`` once the layout
was superseded, so it recorded nothing) had passed every check that it had
finished by then, ``frozen`` and ``routing`` among them (27 checks, up to
``gatesim``).

Since commit ``0b4a7ea`` the stage keeps a copy of each held net's wire,
detached from any net, while the patch is routed. Where the router left the
shapes unchanged it puts the copy back, and the comparison of the held nets
includes each path's rule. ``make s2-rounding-views`` with that stage routed
the patch in 1146 s (744, 375, 372, 23, then 0 violations; no antenna
violation)::

    clock hold: 1261 clock nets held, 247 of them without their non-default rule, 3 beside the patch free to move: ...
    eco route: 1259 held clock nets keep their wires (239 of them put back from their copies, where the router had rewritten them with the same shapes), 2 beside the patch were moved: clknet_4_14_0_u_shaper.active_clk clknet_5_2_0_u_shaper.active_clk

A comparison of the routed DEF's ``NETS`` with the released derivative's
(``build/nsg_s2_spare/final.def``) finds the text of 2 of the 1261 clock
nets changed, the two named above, and no other clock net changed, ``TAPER``
marks included. A session on the released derivative's database held the
clock nets and released them with nothing routed (all 1261 kept), then held
them again and destroyed the wire of ``u_ahb.irq_clk``. The release stopped
the stage, as it must::

    bad case stopped: bad case: the wires of 1 held clock nets changed: u_ahb.irq_clk

The repair stage (196 s) found nothing to repair::

    eco repair before: setup 0.282 ns in mode func, hold 0.036 ns, 0 nets of the patch with a slew, load or fanout violation
    eco repair: nothing to repair, the routed patch is final

Logic into the section states, routed, without the derate (the flow's
extraction): section 0 loop 7.621 ns and 7.638 ns from the coefficients,
section 1 7.271 ns from its states and 7.354 ns from the coefficients. The
flow's clock arrivals at the port registers are those of the released
derivative's final report to 2 ps (``clk_smp`` late: 2.917 / 3.249 / 3.463 ns
minimum, mean and maximum, against 2.917 / 3.249 / 3.461 ns).

Sign-off of ``nsg_s2_eco``
--------------------------

``signoff run signoff/nsg_s2_eco.toml -j 5 --record`` on that layout (build
stages of commit ``0b4a7ea``)::

    SIGNOFF PASS nsg_s2_eco: 30 passed; not applicable: rebuilt, levels, faults, record

It took 3624 s, most of it in ``drc``. Figures written to ``runs/signoff.csv``:
setup slack +0.282 ns, hold slack +0.036 ns, power 42.7 mW, cell area
691,551 um2, wire length 2.284 m, ``eco_cells_changed`` 247, 76,539 cells
in the synthesized netlist. Static IR drop (sign-off ``ir``): 0.22%, 2.63 mV
on ``VDD``. Coverage 99.2% of lines and 97.3% of branches, mutants 90.0% /
85.0% by the design's own bench (survivors 22, 101 and 106, as at
``nsg_s2``). ``frozen`` passed with the 21 placement changes that its
exceptions allow.

View checks (``make s2-view-checks BUILD=build/nsg_s2_eco``)::

    PASS handoff-sdc: 1144 port slacks in func_slow func_fast shift_slow shift_fast within 0.0 ps of the routed block (at most 10 ps)
    PASS timing-model: setup at every port within 20 ps of the routed block, largest: slow -2.8, typ -1.8, fast -1.4 ps

The picture ``doc/nsg_s2_eco_layout.png`` was drawn by the recipe of ``make
s2-rounding-image`` (``flow/scripts/image.tcl`` with the patch's prefix),
run directly: the make target was started once and stopped at once, because
its prerequisites reached the derivative's global-route stage, whose stamp
was missing in that build folder during the run below.

The own checks (``make s2-rounding-final-checks``)::

    PASS scan: 8 chains of 296 to 474 flops each shift their pattern out after exactly their length, 31 spare flops off the chains
    PASS xprop: every control output known at 29 falling clock edges, from 160 ns into both resets through 8 idle AHB cycles
    PASS power: idle 4.113 mW over full load 36.163 mW of standard cells is 11.4%, at most 15% (...)
    PASS gating: 3319 of 3467 flops (95.7%) behind sg13g2_slgcp_1 in build/nsg_s2_eco/final.odb, at least 90% required
    PASS latency: start 12 (specified 12), band_step 6 (specified 6), mains 8 (specified 8) clocks, at most 12, ...
    PASS outline: utilization 53.90% (target 54.0%) and aspect 1.4996 (target 1.50) on a 1813.92 x 1209.60 um core, ...
    PASS topmetal2: no shape on TopMetal2 or TopVia2 (...) in build/nsg_s2_eco/final.gds, top nsg
    PASS decaps: 44819 decaps of 522034 um2 in the final layout, 45070 of 524862 um2 at the start, 251 displaced by new cells
    PASS spares: 47 clusters, 783 spares, 31 flops, 16 clusters without a flop, every logic cell within 187.0 um of a cluster point (reach 200.0 um) ...

Derivative global route: the in-session branch
----------------------------------------------

The derivative's global-route stage (``make s2-grt``, 8 threads) was run
again in a copy of its build folder, from the clock tree stage's database of
the signed-off layout, to take the branch that the signed-off layout did not
take (runs/33). Its incremental route after repair stopped as before::

    [ERROR GRT-0116] Global routing finished with congestion.
    grt: incremental route after repair failed (GRT-0116); every net is routed again

The full route then routed all 46,031 nets without overflow, and antenna
repair ran three iterations (66 diodes, then 1), after which the stage
stopped::

    [ERROR EST-0104] inconsistent parasitics state
    Error: grt.tcl, 35 EST-0104

The stage took 2841 s. ``make s2-grt-resume`` from that run's checkpoint
finished the stage in 172 s, but its database is not the signed-off one:
written as DEF, it has 45,928 components with 76 antenna cells, where the
signed-off global-route database has 45,921 with 67. The cause of EST-0104
(the state that the failed incremental route leaves in the session is the
likely one) and of the difference were not examined, and nothing was built
from that database. So the derivative is not shown to be rebuilt from an
empty build folder: such a build stops at global route and needs ``make
s2-grt-resume``, which gives another database.

CI
--

``.ci/run`` on a fresh clone of commit ``4006079`` with an empty home folder
passed in 1668 s, while the own checks of ``nsg_s2_eco`` shared the machine.
