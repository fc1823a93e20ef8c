Spare route: every patch held
=============================

runs/28 left two Metal2 spacings at ``nsg`` and one at ``nsg_s2`` between a
spare flop's rerouted clock leaf and a held net's Via2 landing patch, 0.17 um
apart where the rules ask for 0.21 um. Four trials there did not clear them,
and a patch widened by 0.21 um still let the router run a leaf into it.

Cause
-----

The route stage reads the patches of the start DEF with
``scripts/def_patches.py`` and keys them by net name, to copy them as special
shapes of their held net. It read each printed line as a Tcl list, and Tcl's
list reading drops the DEF's escapes from a bus bit's name, so the patches of
``config_seed\[30\]`` were keyed as ``config_seed[30]``, a name that the
database does not give. A session on the release 1.2 base DEF
(``build/nsg_window/final.odb`` with the patches of
``build/nsg_spare/10_spare_place.def``) counted it::

    patch keys found 24203 not found 3184
    net1 ... config_seed\[30\]
    net2 NULL

So no patch of any bus bit's net was ever held, at its drawn size or widened,
and each trial of runs/28 saw the same spacings at bus bits
(``config_seed[30]``, ``g_lane[3].u_lane.base_q[10]``, ``reg_gain_shaped[12]``,
``table_rdata[26]``). The trial that keyed the names without escapes missed
the same nets, for the same reason.

Change (commit ``c925ce6``)
---------------------------

- ``read_patches`` (``flow/scripts/spare_common.tcl``) matches each line as
  text, so the key keeps the escapes.
- ``spare_route.tcl`` fails the stage when any patch's net is neither held
  nor routed. Run on the same start DEF with the former ``read_patches``, it
  stopped the stage::

      Error: spare_route.tcl, 72 spare route: the patches of 3184 nets belong to no held or routed net

  With the change it reads ``spare route: patches of 27387 nets held or
  routed`` at ``nsg`` and ``31481`` at ``nsg_s2``.
- ``load_routed`` (``flow/scripts/eco_round.tcl``) loses the fresh global
  route option, which no stage used since runs/26. It changes the hash of
  every change stage, so the window, spare, ECO and rounding stages run again.

Results in the development build
--------------------------------

The placement reads every patch by its box and not by its name, so it is
unchanged: 43 clusters at ``nsg`` and 47 at ``nsg_s2``, and the same flops and
leaves. The route needed one pass at each level::

    spare route: 81 nets routed, 38590 held       (nsg, router: 200, 36, 14, 0 violations)
    spare connect: 0 of 81 routed nets open
    PASS nets: 38590 nets held with their wires and every other section unchanged, 81 nets routed
    spare final: worst setup slack 0.028 ns, worst hold slack 0.019 ns

    spare route: 85 nets routed, 46078 held       (nsg_s2, router: 205, 35, 23, 0 violations)
    spare connect: 0 of 85 routed nets open
    PASS nets: 46078 nets held with their wires and every other section unchanged, 85 nets routed
    spare final: worst setup slack 0.413 ns, worst hold slack 0.022 ns

Sign-off's ``routing`` check alone (``--only routing``, each level with its
own ``--out``) found no spacing at either level; its only miss was the pending
row that no longer had anything to cover, which was then removed with the
``drc`` rows of the same spacings::

    FAIL  routing      6 of 7 items passed, 102 s
            fail pending/*: nothing fails under the pending row nsg:routing: remove the row
    FAIL  routing      6 of 7 items passed, 506 s
            fail pending/*: nothing fails under the pending row nsg_s2:routing: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - runs/28 (commit ``e384391``)
     - held patches of every net (commit ``c925ce6``)
   * - ``nsg`` Metal2 spacings (sign-off ``routing``)
     - 2
     - 0
   * - ``nsg_s2`` Metal2 spacings (sign-off ``routing``)
     - 1
     - 0
   * - ``nsg`` flow setup / hold (ns)
     - +0.028 / +0.019
     - +0.028 / +0.019
   * - ``nsg_s2`` flow setup / hold (ns)
     - +0.413 / +0.022
     - +0.413 / +0.022
