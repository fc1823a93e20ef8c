Rounding ECO on the changed base
================================

``nsg_eco`` stays the rounding ECO, now made on the base's final database,
which carries the band-step window change (runs/19). Its RTL tree is ``rtl/``
with the rounding patches of ``eco/``, so it carries the window change too,
and its frozen start is ``build/nsg_window/final.odb``. These runs used the
sources of the commit that adds this record.

Names
-----

The rounding patch names its cells and nets ``eco_cell_N`` and ``eco_net_N``,
and the window change ``window_cell_N`` and ``window_net_N``. The patch tool
refuses a name that the netlist already holds, as does the database edit.
``make eco-name-case`` runs the rounding patch on the patched base netlist
with the window change's prefix, and passes only when it is refused::

    FAIL: 1 new names are already in the netlist, first window_cell_1; give the change a prefix of its own
    PASS name case: the rounding patch refused names that the window change holds

Tree
----

The tree differs from ``rtl/`` in ``nsg_section.sv`` alone, and its bench from
``tb/`` in ``nsg_tb.sv`` alone (``diff -rq``). The patch that takes the window
change back lies in ``flow/released``, so neither the rounding tree nor the
rounding trial applies it.

``make eco``
------------

The patch on the changed base is the one of release 1.1, cell for cell: it
needed a second round, after the proof's counterexample on
``u_shaper.g_section[0].u_section.y1[0]``, and the mapped patch was proved
against the ECO RTL on the section registers::

    round 0: 4 entry points, 1 registers rebuilt, 109 generic cells, proof NOT EQUIVALENT (u_shaper.g_section[0].u_section.y1[0])
    round 1: 4 entry points, 2 registers rebuilt, 187 generic cells, proof EQUIVALENT
    mapped patch: proof EQUIVALENT
    cells added 126, removed 9, drivers with more loads 75
    eco: legalization moved the new cells by 19.9 um at most, 4.8 um at the median
    eco route: 126 cells added, resized or moved, 227 nets rerouted
    eco route: no router or antenna violations
    eco repair: nothing to repair, the routed patch is final

The nine removed cells have the names of release 1.1, so the exceptions of
the frozen table stand as they were.

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction)
     - release 1.1 ``nsg_eco``
     - ``nsg_eco`` on the changed base
   * - cells added / removed
     - 126 / 9
     - 126 / 9
   * - section loop, logic without derate
     - 7.81 ns
     - 7.83 ns (slack +0.657 ns)
   * - setup ``clk_smp``
     - +0.015 ns
     - +0.014 ns
   * - hold ``clk_smp``
     - +0.020 ns
     - +0.020 ns
   * - patch, route, repair
     -
     - 127 s, 283 s, 68 s

The final DEF is no longer that of release 1.0 or 1.1, since the base under it
changed. Sign-off of this layout is in the whole run (runs/22).
