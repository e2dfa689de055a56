Supply entries at the top's edge (supply-entry-1)
=================================================

The top's supply pins are horizontal TopMetal2 straps from x = 12.00 to 3,335.52 um, and
TopMetal2 is the kit's top layer, so the chip's grid reaches each strap at its west or east
end. Up to release 1.3 the top's abstract left the 12 um strips at those edges free. In
release 1.4 (signoff-21) the abstract obstructs every layer over the whole die, since the
top's fill comes to 1 um of the edge, and TopMetal2 fill stands in the strips in line with
the straps (for example at x = 1.0 to 7.1 um, y = 22 to 30 um, beside the end of the VSS
strap at y = 28.72 um). This was found while the integration notes were brought to
signoff-21, after that run.

Fix
---

``FILL_SUPPLY_ENTRIES = TopMetal2`` in the top's configuration. The fill's keep-outs
(``flow/scripts/fill_keepouts.tcl``) exclude, for each supply strap on that layer, the bands
from its ends to the die's edge, the strap's width and 3 um (the kit's TopMetal fill to
TopMetal space) on either side: 66 bands. The top's abstract (``flow/scripts/abstract.tcl``)
writes its TopMetal2 obstruction as the die less the same bands, in 67 rectangles. The own
check ``fill_abstract`` now also runs ``scripts/supply_entries.py`` on the top's abstract,
which fails where an obstruction lies between a strap's end and the edge in line with it::

   release 1.4's top abstract (signoff-21):  FAIL supply_entries: 33 TopMetal2 supply straps, 66 ends closed to the edge
   the trial's base top abstract:            PASS supply_entries: 33 TopMetal2 supply straps, 0 ends closed to the edge

Trial
-----

On the build of signoff-20, whose partition and base top are byte for byte those of
signoff-21, the partition's fill and abstract and the top's fill, abstract and GDS were run
again at commit 4f5f5b6. The partition's filled DEF and LEF came out unchanged. The top's
TopMetal2 fill fell from 10,765 shapes and 652,201 um2 to 10,644 and 646,480 um2 (its own
density from 20.83 to 20.70%), and every other layer's fill stayed the same.
``scripts/fill_abstract.py`` passed on every layer (21,720 TopMetal2 fill shapes inside the
obstruction).

Sign-off's ``drc`` on the base's top with the new GDS (``signoff run signoff/mbf_cluster.toml
--only drc``) passed all three items, the density rules included, in 821 s. TopMetal2's global
density fell from 36.61 to 36.48% (at least 25%); every other layer's figure is signoff-21's::

   PASS  drc          3 of 3 items passed, 821 s
   Activ 35.72% GatPoly 21.02% Metal1 39.36% Metal2 37.99% Metal3 40.81% Metal4 41.50% Metal5 42.24% TopMetal1 40.96% TopMetal2 36.48%

The ECO was then run on this base at commit 2e4437a (``make eco``). It took the same 22
spares in the same two rounds as signoff-21, ended routing with only the known false marker,
changed the same 46 nets and took out and put back the same 448 and 193 fill shapes. On its
top, ``fill_abstract`` passed at both levels, with the new part::

   PASS supply_entries: 33 TopMetal2 supply straps, 0 ends closed to the edge

Not run: the ECO's sign-off and the base's sign-off other than ``drc``, and the own checks
other than ``fill_abstract``. The change moves only TopMetal2 fill in the die's edge strips, where no
signal wire runs, so no timing figure is expected to move; the next release run makes them.
