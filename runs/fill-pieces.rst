Metal2 and Metal3 fill by pieces (fill-pieces)
==============================================

Sign-off of ``full-d546697`` failed the kit's density rule M2Fil.h (Metal2
and its fill at least 25% in every 800 um window, stepped by 400 um) in
four windows over the north engines. The fill script tiled each layer with
4 um, then 2 um, then 1 um squares. Its log on that GDS, and a copy that
also collects the polygons that a size could not fill at all, show why the
small sizes added little: each size is offered only the parts of the
polygons in which the larger size found room, and the polygons too small
for a 4 um tile were dropped (Metal2: 0.493 mm2 of 4.561 mm2 of fill area
after the first size, Metal1 0.911 mm2 of 2.594 mm2).

``flow/fill.py`` now fills Metal2 and Metal3 with the 4 um tiles on their
4.8 um pitch and then with pieces of the remainder's own shape: the
remainder, with the unfilled polygons, is cut by a die-wide lattice of
0.45 um lanes into cells of at most 4.5 um, each piece is opened by 0.5 um
(so nothing narrower than the kit's 1 um filler width stays), and a piece
with a width under 1 um, a space or notch under 0.42 um, or closer than
0.42 um to a tile is left out. Metal1, Metal4, Metal5 and the top metals
are filled as before (the same tile counts).

Run on ``full-d546697``'s sealed GDS, 2 threads, with a density scan of
800 um windows stepped by 400 um over the die (the rule's window and step):

.. code-block:: text

   FILL_METAL2: 106056 tiles of 4 x 4 um
   FILL_METAL2: 179011 pieces of up to 4.5 x 4.5 um, 1.277 mm2, 5483 left out
   FILL_METAL2: 1 pairs under 0.42 um, 1 tiles taken out
   FILL_METAL3: 82132 tiles of 4 x 4 um
   FILL_METAL3: 125964 pieces of up to 4.5 x 4.5 um, 0.997 mm2, 1542 left out

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst window before
     - Worst window after
     - Densest window after
     - Die after (35% to 60%)
   * - Metal2
     - 22.60% at (800, 1600)
     - 35.60% at (800, 1600)
     - 53.39%
     - 44.14% (38.04% before)
   * - Metal3
     - 25.91% at (2000, 1600)
     - 33.80% at (2000, 1600)
     - 70.77% (75% at most)
     - 53.22% (49.01% before)

The scan is the project's own measure (drawn and filler shapes merged per
window); the sign-off DRC is the check. ``signoff run --only drc`` on
``full-d546697``'s final database with this GDS (1 job, 5,635 s) found no
rule violation; its one failed item was the pending row of M2Fil.h, which
nothing failed under any more, and the row is removed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5635 s
           fail pending/rule/M2Fil.h: nothing fails under the pending row hydrangea:drc:rule/M2Fil.h: remove the row

The density deck alone reported no window and the die figures Metal2
44.14%, Metal3 53.22%, Metal4 47.72% and Metal5 50.26% (35% to 60%).
