Trial: clearing the section states instead of masking the state digits
======================================================================

The first routed database missed setup by 0.354 ns on ``clk_smp``, and its
worst path started at the shaper's first-pair flag ``u_shaper.starting[1]``,
which masks the state digits of the section for the first pair of a run::

    u_shaper.starting[1]$_DFF_PN0_/Q                         3.67
    place12924/X (sg13g2_buf_8) ... place11197/X (buf_8)     4.53   buffer tree of the mask
    ... carry-save tree, carry-propagate adder, saturation
    u_shaper.g_section[0].u_section.y1[14]$_DFF_PN0_/D      13.15

The mask drives every Booth digit of the four state products, so its buffer
tree (about 0.9 ns) sits in front of the whole tree. We tried, in a copy of
the RTL under ``build/exp`` and the same flow with 6 threads, clearing the
two state registers in the cycle before the section takes the first pair, so
that the recursion carries no mask. The bench's ``latency``, ``workload``,
``lanes`` and ``resets_smp`` runs passed on the changed RTL.

.. list-table::
   :header-rows: 1

   * - stage
     - RTL as committed
     - states cleared
   * - after the tree, setup WNS on ``clk_smp`` (ns)
     - +0.222
     - +0.273
   * - global route, before repair: WNS / TNS (ns) / failing endpoints
     - -0.732 / -37.0 / 86
     - -0.555 / -17.4 / 69
   * - global route, after repair: WNS / TNS (ns) / failing endpoints
     - -0.577 / -15.9 / 37
     - -0.557 / -8.8 / 20

The worst path of the trial no longer starts at the mask but at the shaper's
input register (``u_shaper.stage0[28]`` to ``y1[2]``), through the input shift
and the feed-forward product. The change halves the total negative slack at
global route and leaves the worst slack where it was. It was not taken into
the RTL in this pass, because the committed RTL closed timing after routing
with the scripted timing ECO, and the change would rerun every stage. It is
a candidate for the next RTL change, together with the input-shift path.
