Repeatable change stages
========================

Release 1.3 built ``nsg_s2_eco`` twice from the same release 1.2 DEF of
``nsg_s2_window`` and got two final DEFs that differ in the wires of one net
(runs/25). The start databases, ``build/nsg_s2_window/final.odb``, already
differed in their bytes. This record gives what differs between such
databases, the change to the stages that followed, and the trials that did
not work.

What differs between equal layouts
----------------------------------

We dumped three builds' ``nsg_s2_window/final.odb`` (the development build,
the release 1.2 build and the release 1.3 build) with OpenROAD's Python
interface: every instance with its id, master, place, orientation and status,
every net with its id, type, rule and global-route guides, every pin's access
points, and every wire decoded step by step. The three dumps of everything
but the wire objects are equal. The only difference is the numbering of the
wire objects of four nets, ``net1551`` to ``net1554``, which the window
change's repair stage rerouted::

    net net1551   wire 37177 (development)   wire 37176 (release 1.3)
    net net1552   wire 37152                  wire 37157
    net net1553   wire 37176                  wire 37177
    net net1554   wire 37157                  wire 37152

The detailed router writes each net's wires from its own thread, so the
order in which the wire objects are created, and with it their numbers,
follows the threads' timing. The base's three ``nsg_window/final.odb`` have
equal ids throughout but still differ in their bytes, in one table whose
length is 742 entries in one build and 743 in another. The DEFs of all three
builds are equal at both levels (SHA-256 ``2f631b0d...`` and ``dd211433...``).

We did not trace inside the router how a wire's number changes which path it
takes. What we saw is that a stage that reads such a database can route a
net differently from one build to the next, while the DEF that it starts from
is the same. Read into a fresh database, the two builds' DEFs gave
byte-identical databases (SHA-256 ``5f83ff10...`` for both).

The change
----------

Every stage of a change after release 1.2 now starts from the DEF of the
stage before it, read into a fresh database at the pinned thread count
(eight): the spare stages from the window change's ``final.def``, which must
equal its release 1.2 digest, and the rounding stages of both revisions from
the spare stage's ``final.def``. The detailed router reroutes a neighbour of a
changed net only inside the neighbour's global route, which a DEF does not
hold, so every such start comes with a guide file written beside its DEF:
the window layout's guides, read from its database, with those of the nets
that the spare stage routed put in their place, and within a revision the
route stage's guides for the repair stage. The supply rules, which a DEF does
not hold either, are declared again after the DEF is read.

A fresh global route of every net in place of the window's guides did not
serve. The rounding route at ``nsg`` went 472, 304, 331, 312, 298 and 298
violations, where with the window's guides it went 443, 320, 317, 3 and 0.

Trials on the window stage
--------------------------

The band-step window stages of release 1.2 read the base's
``build/nsg/final.odb``. We ran them from the base's DEF in a separate
checkout:

- Read from the DEF alone, the window route stage at ``nsg`` stopped
  converging: 264, 225, 222, 221 and then 219 violations in every later
  iteration, where the database start had gone from 279 to 0 in five. The
  DEF holds no global routes, and the detailed router reroutes a neighbour
  only inside its global route, so the neighbours of the changed nets could
  not move. We stopped it after 13 iterations.
- With the guides written from the base's database and read after the DEF,
  it converged (278, 224, 222, 3, 0), but the final DEF is not the release 1.2
  one: the wires of one net differ, the supply net lists its pins in another
  order, and two supply entries that the released DEF carries among the
  regular nets are gone after the round trip through the DEF.

The window stages therefore keep their database start, so that they rebuild
the release 1.2 layout. They gave the release 1.2 DEF in every build so far
(the release 1.2 and 1.3 runs and the development build), and the spare stage
holds their DEF to the release 1.2 digest before it reads it.

Not yet shown
-------------

Two builds from an empty build folder, compared DEF for DEF at the four
levels, are the test of this change; they are recorded with the release.
