V1: via enclosure over the whole layout
=======================================

The layout built from commit 29affe2 (release 1.7's layout inputs) broke V7.M7.EN.1 of the kit's
design rule manual (section "V6-V7 Design Rules": V7 enclosed by M7 by at least 11 nm on two opposite
sides) at 35 places, and the sign-off command's drc check had passed it.

Cause
-----

The M7 straps, 0.032 um wide between the reserved tracks, ended at the core's top edge (y = 144.729
um), while the last VDD strap on M8 runs from y = 143.76 to 145.36 um, past that edge. The router's
grid put a V7 array of 13 cuts at a pitch of 0.078 um on the overlap of each VDD M7 strap with that M8
strap; its rule for M7 asks for no enclosure of its own, so the top cut (y = 144.696 to 144.728 um)
had 1 nm of M7 above it, and none beside it, the strap being as wide as the cut. That is one cut for
each of the 35 VDD straps, at x = 2.192 + 5.376 n um, n = 0 to 34.

Fix: a first change (commit f6a30c1) ran the M7 straps the die's full height
(``-extend_to_boundary``). That cured the cuts, but the grid then made the straps' ends on the die's
edge supply pins, 140 M7 pin shapes for each net in the DEF, and the LEF check of the release run
started on commit b09cd83 failed both configurations that it reached (``VDD on ['M7', 'M8', 'M9'],
expected M8 and M9``). That run signed nothing off: it gave the sign-off command ``--release`` and
``--record`` together, which the command refuses. On its grade layout the hold-cell report also
stopped on 54 data ends launched by a bank (mended in commit 655f4ab, 955 delay cells within the
limit of 1,000 there). The change that stands (commit 596d9f5) leaves the straps ending at the core
and, after the grid is built, carries each strap end that lies inside an M8 strap of its own net
over that strap and 0.1 um on (``flow/strap_ends.tcl``): 35 pieces of M7, one on each VDD strap,
from y = 143.76 to 145.46 um, shapes of the net and not pins. The V7 arrays stay as they were, 13
cuts, and the top cut has 0.732 um of M7 past it.

Checks
------

``signoff/via_enclosure.drc`` measures each via cut, V1 to V8, of the whole layout against the metal
below and above it: the cut inside both, and the merged metal reaching past two opposite sides of the
cut by the rule's values (V1 by M1 5 and 2 nm, by M2 5 and 0 nm; V2 by M2 and V3 by M3 5 nm; V2 by
M3 5 and 0 nm; V3 by M4 and V4 to V7 11 nm; V8 20 nm), 32 items in all. The sign-off command's drc
check runs it in every configuration (``[decks] own``) on the whole GDS, next to its own deck, which
it runs on 57 of the die's 285 windows of 10 um.

.. list-table::
   :header-rows: 1

   * - layout
     - check
     - result
   * - built from 29affe2 (``build/flow``)
     - ``signoff run signoff/fec_slice.toml --only drc`` with its default draw of windows, as at
       release 1.7
     - passed (run R25)
   * - built from 29affe2
     - the same with ``--seed 5``
     - FAIL ``rule/V7.M7.EN.1``: 6 cuts, at x = 2.18, 7.56, 34.43, 39.82, 174.22 and 179.60 um,
       y = 144.71 um
   * - built from 29affe2
     - ``klayout -b -r signoff/via_enclosure.drc`` over the whole layout (574 s on one thread),
       and a tiled copy of it, which lists each marker at its place in the die
     - 35 cuts under V7.M7.EN.1, at y = 144.712 um, x = 2.192 to 184.976 um; none under the other
       31 items
   * - built from 29affe2
     - ``signoff run signoff/fec_slice.toml --only drc`` with the deck of commit b09cd83 under
       ``[decks] own``, default draw of windows
     - FAIL ``own/via_enclosure/V7.M7.EN.1`` (1,026 s for the whole check on 6 threads); that deck
       gave the marker once, in the via cell's coordinates, and from commit 0e32841 the deck
       flattens its markers, which then stand at their 35 places in the die (seen with a copy of
       the deck limited to V7 on the same layout)
   * - built from f6a30c1 (straps to the die's edge)
     - the same deck
     - no marker in any of the 32 items
   * - built from 596d9f5 (strap ends carried over the M8 strap)
     - the same deck (372 s on four threads)
     - no marker in any of the 32 items; supply pins in the DEF on M8 and M9 only
   * - the 24 cases of ``make via-deck``
     - the deck as committed, and a copy with V7.M7.EN.1 at 10 nm
     - 24 of 24 as expected; with the copy, 23 of 24: the case of a strap that ends 10 nm past the
       cut gave no marker

Both layouts routed with no violation from the router. Their final reports read the worst setup
slack at 79.8 ps (f6a30c1) and 91.0 ps (596d9f5) against 90.2 ps for the layout of 29affe2, on the
flow's own extraction; the sign-off figures of the five layouts are in record *R26: sign-off runs
of release 1.8*.

Not run here: the sign-off command's own deck on the cases of ``make via-deck``; this record does not
say which of them it would mark.
