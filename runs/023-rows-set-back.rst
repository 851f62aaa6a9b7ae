======================================
Run 023: rows set back from the outline
======================================

The standard cells draw NWell and pSD up to 0.24 um past their own outline.
Up to release 1.2 the top's rows ran from the die's west edge to its east
edge, so the GDS of the block reached 0.24 um past the outline at the row ends
of both edges (integration notes, section 1.1). The lane's rows start 1.92 um
inside its outline, and the lane's GDS was already inside.

1. Check
========

The floorplan check (``scripts/check_floorplan.py --gds``) measures the
bounding box of every layer of a GDS against the outline of its DEF and fails
on anything past it. ``make check-outline-layers`` runs it on both levels,
routed and filled, and ``make check-outline-layers-fault`` adds an NWell shape
0.24 um past the west edge of the lane's GDS and must see it fail. On release
1.2's routed top it fails on two layers.

.. table:: Layers of the top past the outline, release 1.2 (run 020)

   =========  ==========  ==========  ======
   Layer      x min       x max       past
   =========  ==========  ==========  ======
   14/0 pSD   -0.240      1910.470    0.240
   31/0 NWell -0.240      1910.640    0.240
   =========  ==========  ==========  ======

2. Change
=========

A core set back from the outline would not hold the east lanes, which are
flush with the east edge. The top's core therefore keeps the whole width, and
each row that touches the west or east edge is made again one site (0.48 um)
shorter at that end. The pins, the lanes' places and the channel widths are
unchanged. On the first 2.0 build every layer of the top lies inside its
outline, NWell from 0.24 um and Activ from 0.48 um.

3. TopMetal2 beside the straps
==============================

The first sign-off of the 2.0 top failed the kit's TM2.bR once, at (961.62,
980.00): a signal wire 60 um long on TopMetal2 ran beside a 14.5 um strap
closer than 5 um. The grid closed to signal wires only the gaps between straps
that were too narrow for a wire, and the router keeps only its own spacing to
a strap. A band of 5 um beside every TopMetal2 strap is now closed to signal
wires (73 gaps closed whole, 7 bands), and the top's sign-off DRC, LVS,
routing and grid checks passed on the rebuilt top.
