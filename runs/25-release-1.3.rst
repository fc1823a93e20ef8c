Release 1.3 and CI with four levels
===================================

CI with four levels
-------------------

``make ci`` now runs four levels side by side, each as one background job:
the function checks of the sign-off command at every level, the flow through
global placement with its own checks at the base and the derivative, the
early sign-off of the placed base and of the synthesized ``nsg_eco``,
``nsg_s2`` and ``nsg_s2_eco``. ``nsg_s2_eco`` adds its function checks and the
early sign-off of its synthesized netlist, beside the others.

A fresh clone of commit ``dbb94ea`` with an empty home folder and an empty
build folder ran ``.ci/run`` in 12 minutes 52 seconds. No sign-off ran beside
it; the own checks of the development layout of ``nsg_s2_eco`` (four threads)
shared the machine for about its first eight minutes::

    == nsg_s2_eco
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 220 s
    PASS  mutants      2 of 2 items passed, 308 s
    PASS  sdc          21 of 21 items passed, 32 s
    ci: 772 s
    CI PASS: function at every level, flow through global placement at both layouts, early sign-off

With three levels it took 12.8 minutes on an idle machine (runs/22), so the
fourth level's job runs within the time of the others and CI stays inside the
20-minute aim.
