Band-step window change on the released layouts
===============================================

Release 1.2 takes the band-step window fix of the design review (row G1) into
``rtl/`` and makes it on the routed database of each released level, without
implementing any layout again. These runs built the change's stages at ``nsg``
and ``nsg_s2`` on the release 1.1 build folder (``make window-repair``, with
``LEVEL=nsg_s2`` for the derivative), with the sources of the commit that adds
this record.

Released layouts and their digests
----------------------------------

The layout stages read a copy of ``rtl/`` with ``flow/released/band_window.patch``
applied, which the outer make step writes to ``build/released``. Every stage
hash of both released levels came out equal to the stamps of the build that
made release 1.1, so nothing was rebuilt. ``make released-digests`` wrote
``flow/released/final_def.sha256`` from that build (release 1.1, commit
``39fdf9e``), and the change's first stage compares the rebuilt DEF with it::

    recorded with: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); 26Q2
    rebuilt with:  Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0); 26Q2
    PASS digest: build/nsg/final.def of nsg equals the released DEF (SHA-256 2239529b1b7c333f980f2412da98be626f2c9c956ed64a9155a2c382df69735d)
    PASS digest: build/nsg_s2/final.def of nsg_s2 equals the released DEF (SHA-256 dfd4df41784562e5b149507388949929800f8b675fbae5001890a91846209055)

The base's digest equals the DEF of release 1.0 as well. The ``nsg_eco``
digest is kept for the record only, since that layout is built again on the
changed base.

Patch
-----

The patch is computed over the whole design on the netlist of each released
``final.odb``, against the released RTL and the design's RTL with the level's
defines (``--scope ''``). The proof now covers the clock gates' enables::

    proof scope: 3021 registers and 67 clock gate enables (whole design)
    round 0: 1 entry points, 0 registers rebuilt, 4 generic cells, proof EQUIVALENT
    mapped patch: proof EQUIVALENT
    entry points: u_ctrl.band_accept[0] (1 loads, inverted)
    cells added 1, removed 1, drivers with more loads 2

.. list-table::
   :header-rows: 1

   * - level
     - registers and gate enables proved
     - cells added
     - cells removed
     - drivers that gain a load
     - patch time
   * - ``nsg``
     - 3,021 and 67
     - ``window_cell_1`` (``sg13g2_nand4_1``)
     - ``_34934_`` (``sg13g2_nand3_1``)
     - ``u_ctrl.band_window_q[3]`` 4 to 5, ``u_shaper.busy[0]`` 3 to 4
     - 1,061 s
   * - ``nsg_s2``
     - 3,399 and 72
     - ``window_cell_1`` (``sg13g2_inv_1``), ``window_cell_2``
       (``sg13g2_nand4_1``)
     - ``_072265_`` (``sg13g2_nand4_1``)
     - ``_072273_`` 1 to 2, ``u_shaper.busy[2]`` 3 to 4
     - 860 s

At both levels the value of ``band_window_q[DEPTH]`` comes from a shaper busy
register, with which synthesis merged it, as the plan expected. The change
reached every changed register and gate enable through the one entry point,
so no register was rebuilt and the inverted rebuild of ``coef_enable`` was not
exercised. Most of the patch time is the two whole-design proofs.

The tooling's proof of gate enables was seen to fail: ``make
window-proof-case`` proves the 67 gate enables of the patched base netlist
(``EQUIVALENCE PASS``), and refutes them once the active coefficient gate takes
the coefficient gate's enable (``EQUIVALENCE FAIL (NOT EQUIVALENT)``).

Placement and the checks ahead of routing
-----------------------------------------

The place stage applies the edits to the released database with every other
cell locked, writes ``10_window_place.odb``, and sign-off then runs ``equiv``
and the gate-level ``test=band_window`` on it, with ``files.synth`` the fresh
synthesis of ``rtl/``::

    nsg     PASS  equiv        6 of 6 items passed, 19 s
    nsg     PASS  gatesim      2 of 2 items passed, 107 s
    nsg_s2  PASS  equiv        6 of 6 items passed, 20 s
    nsg_s2  PASS  gatesim      2 of 2 items passed, 123 s

The route stage repeats the edits and placement on the released database
inside an incremental global route, and stops unless the new cells stand where
the place stage put them and the same decaps are displaced.

Two attempts at ``nsg_s2``
--------------------------

The first placement put each new cell at the mean of the cells that it
connects to, as the rounding ECO does. At ``nsg`` that met timing, with setup
and hold unchanged. At ``nsg_s2`` it put the new ``sg13g2_nand4_1`` at
(627, 665) um, 160 um east of the cell that it replaces, pulled there by
``u_shaper.busy[2]`` at the south edge of the core. After routing, ten section
1 feed-stage registers missed setup::

    window routed: clk_smp      setup WNS -0.16 ns, TNS -0.863 ns, 10 failing endpoints
     4    0.19    1.20    1.15    4.21 ^ u_shaper.busy[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     1    0.05    0.93    1.23    5.44 v window_cell_2/Y (sg13g2_nand4_1)

The path is ``busy[2]`` through the new gate and the band swap into the feed
stage's coefficient selection. The gate's output drove 246 um back to its load
and its input came with the 1.2 ns slew of ``busy[2]``'s long net, so the gate
alone took 1.23 ns. The kit has no ``sg13g2_nand4_2``.

A repair limited to the change's nets was tried next. With every released cell
and net marked ``dont_touch``, ``repair_timing`` stopped with ``ODB-0372``
(``Attempt to disconnect iterm window_cell_2/D of dont_touch net``). With the
nets free and a buffer beside the driver of every new input whose driver stood
more than 100 um away, three buffers went in and setup fell to -0.390 ns over
54 endpoints, because the buffers added their delay to the two inputs that had
been fast.

The fix was in the placement. A new cell that drives a pin that a removed
cell drove now takes that cell's place (``eco_place_at_removed``, set by the
window stages only), so the inputs that the old and new gates share keep their
released wires and only the new input is longer. The repair stage buffers a
new input only where its own slack is negative. With that, neither level
needed a repair:

.. list-table::
   :header-rows: 1

   * - level
     - new cells at (um)
     - nets rerouted
     - setup before / after (ns)
     - hold before / after (ns)
     - repair
   * - ``nsg``
     - ``window_cell_1`` (522.72, 672.84)
     - 7
     - +0.015 / +0.014
     - +0.019 / +0.019
     - none needed
   * - ``nsg_s2``
     - ``window_cell_1`` (385.44, 665.28), ``window_cell_2`` (378.72, 672.84)
     - 9
     - +0.413 / +0.414 (``clk_smp`` +0.464 / +0.463)
     - +0.023 / +0.022
     - none needed

Slacks are the flow's, on its own extraction, with both corners loaded in
both modes' SDC. The worst paths through the new cells:

.. list-table::
   :header-rows: 1

   * - cell
     - worst setup path through it
     - slack (ns)
     - worst hold path through it
     - slack (ns)
   * - ``nsg`` ``window_cell_1``
     - ``u_shaper.busy[0]`` to ``g_section[0]`` ``feed_q[21]``
     - +0.87
     - ``u_ctrl.state_q[0]`` to ``u_ctrl.status_band[5]``
     - +0.44
   * - ``nsg_s2`` ``window_cell_2``
     - ``u_shaper.busy[2]`` to ``g_section[1]`` ``feed_q[13]``
     - +0.53
     - ``u_ctrl.band_step_q`` to ``u_ctrl.status_band[7]``
     - +0.38
   * - ``nsg_s2`` ``window_cell_1``
     - ``u_ctrl.state_q[0]`` to ``g_section[1]`` ``feed_q[13]``
     - +1.64
     - ``u_ctrl.state_q[1]`` to ``u_ctrl.status_band[7]``
     - +0.39

The base's worst setup path is still ``u_envelope.phase_q[1]`` to
``u_envelope.u_table.addr_q[9]``, through the same cells. Its slack went from
0.0155 to 0.0145 ns (``-digits 4``): the rerouted nets added 0.1 fF of
coupling to the ``clk_smp`` input net and to ``_48043_`` on that path. No
cell of the path moved. With the first placement the flow printed +0.015 ns,
to three digits.

The stage logs also give the logic into the section states, as the flow
reports it. At ``nsg`` the worst-slack loop path now starts at ``y0[3]``, with
6.893 ns of logic and a slack of +1.761 ns, where release 1.1 reported the
path from ``y0[13]`` with 6.815 ns and +1.760 ns: the slack is the same, and
only the path that the report picks changed. The active coefficient words
reach the base's states in 7.296 ns of logic, as in release 1.1. At
``nsg_s2`` the figures are those of release 1.1: 6.830 ns into section 0 and
6.619 ns into section 1.

Decaps at ``nsg_s2``
--------------------

The stages note the 46,284 decaps before ``remove_fillers`` and put back every
one whose sites no new cell takes::

    decaps: 46283 of 46284 put back, 1 displaced: DECAP_173_778
    window: 46283 decaps, 539403 um^2

The first placement displaced two decaps, and the buffer repair seven more.
``check-decaps`` compares the final layout with the released one and the named
list, and its case on a layout without decaps fails (``make check-cases
LEVEL=nsg_s2``).

Not run here
------------

Sign-off's other checks on these layouts, the views and the own checks come
with the whole run (runs/22). The inverted-register rebuild of the patch
tooling was not exercised, since the change needed no rebuilt register.
