Release 1.4
===========

Release run
-----------

A clean clone of commit ``8b9af47`` with an empty build folder ran
``make signoff SIGNOFF_FLAGS=--release``, starting at 14:53, with the
second build below sharing the machine at a lower priority until 17:10. It
took 187.9 minutes (release 1.3: 176.1) and ended with status 0::

    SIGNOFF PASS nsg: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS nsg_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS nsg_s2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS nsg_s2_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS digest: build/nsg_window/final.def of nsg_window equals the released DEF (SHA-256 2f631b0d141bc6299e363830bb277ac20ab05a4f524612866130e8c7d1994906)
    PASS digest: build/nsg_s2_window/final.def of nsg_s2_window equals the released DEF (SHA-256 dd211433a7ccf477ff0e4a44c3eb92b25ac188701fa9a3a75c50192848b2eaa7)

``record`` passed at every level, each figure equal to its row of the
recording run (runs/30), and ``signoff/pending`` was empty. At the release
bars, without the guard benches, mutants read 93.3% / 95.0% at ``nsg`` and
``nsg_eco`` and 90.0% / 95.0% at ``nsg_s2`` and ``nsg_s2_eco`` (release 1.3:
90.0% / 90.0% at ``nsg_s2_eco``); coverage 99.35% of lines and 97.54% of
branches at every level. Every own check and view check passed at the four
levels, with the lines of runs/30: spares, scan with the 38 spare flops off
the chains, power ratio (12.6%, 12.6%, 11.8%, 11.7%), gated flops (95.5%,
95.5%, 95.8%, 95.8%), decaps, latency, outline, TopMetal2, four-state run,
hand-off SDC (within 0.0 ps) and Liberty views (within 1.8 and 2.3 ps).

The ``nsg_s2_eco`` stages took 1059 s (patch), 86 s (place), 1153 s (route)
and 640 s (repair) in this run.

Two builds from an empty build folder
-------------------------------------

A second clean clone, of commit ``c925ce6`` (the same stage scripts and
settings; the commits up to ``8b9af47`` add only records and a picture), built every
layout from an empty build folder with ``make spare-route eco`` and ``make
s2-spare-route s2-rounding``, at a lower priority beside the recording run
and the release run, from 13:10. The development build, which made the
recording run, is a third build of the same sources, from the window DEFs of
runs/28. The final DEFs:

.. list-table:: SHA-256 of each level's final DEF (first 16 digits)
   :header-rows: 1

   * - build folder
     - release run (clean clone of ``8b9af47``)
     - second clean build (clone of ``c925ce6``)
     - development build (runs/30)
   * - ``nsg_window`` (start of the base's spares)
     - ``2f631b0d141bc629``
     - ``2f631b0d141bc629``
     - ``2f631b0d141bc629``
   * - ``nsg_s2_window`` (start of the derivative's spares)
     - ``dd211433a7ccf477``
     - ``dd211433a7ccf477``
     - ``dd211433a7ccf477``
   * - ``nsg_spare`` (``nsg``)
     - ``8b0ac97f64223fff``
     - ``8b0ac97f64223fff``
     - ``8b0ac97f64223fff``
   * - ``nsg_eco``
     - ``7e7f2dfbdb4d8e25``
     - ``7e7f2dfbdb4d8e25``
     - ``7e7f2dfbdb4d8e25``
   * - ``nsg_s2_spare`` (``nsg_s2``)
     - ``eb509a4e5a7d267a``
     - ``eb509a4e5a7d267a``
     - ``eb509a4e5a7d267a``
   * - ``nsg_s2_eco``
     - ``bcc4a9916fc28702``
     - ``bcc4a9916fc28702``
     - ``bcc4a9916fc28702``

The window DEFs are release 1.2's (``flow/released/final_def_1.2.sha256``),
and the release 1.1 DEFs of ``build/nsg`` and ``build/nsg_s2`` matched their
digests in both clean builds. The second build took 240 minutes at the lower
priority.

The two builds of runs/25 that differed in one net's wires came from start
databases whose wire numbering followed the router's threads (runs/26). Every
spare and rounding stage now reads its start from the DEF of the stage before
it into a fresh database at eight threads, and the builds above agree byte
for byte at every level.

Release 1.4 digests
-------------------

``make release-1.4-digests DIGEST_BUILD=...`` wrote
``flow/released/final_def_1.4.sha256`` from the release build, keyed by build
folder, with the tool versions.

CI
--

A fresh clone of commit ``96b3a4c`` with an empty build folder ran
``.ci/run`` with an empty home folder on an otherwise idle machine::

    ci: 760 s
    CI PASS: function at every level, flow through global placement at both layouts, early sign-off
