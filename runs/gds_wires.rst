Wires of the final database missing from the GDS
================================================

Run 13's sign-off held its GDS to its final database and found 59 places where the database has metal
that the GDS lacks:

.. code-block:: text

   fail gds/wires: 59 wires, vias or pins of the database are missing from the GDS: on M2 at 39.894 4.365 um,
   on M2 at 87.774 7.515 um, on M2 at 87.774 15.705 um, on M2 at 139.656 26.415 um, on M2 at 87.774 26.955 um
   and 54 more

The sign-off report names these five places only. The other 54 were found with short scripts that are
not part of the project. They read every wire of the final DEF for the same pattern and then looked for
M2 of the top cell at each place in the GDS, and found exactly 59 uncovered places, the five named ones
among them.

Cause
-----

The router ends some M2 wires with a 3 nm step of zero extension, written as a path of its own. The
router's database (``5_2_route.odb``) holds net47616's step as the two-point path
``(87777 7515, extension 0) (87780 7515)``, beside the path ``(87780 7515) (87849 7515)``. The final stage
writes each wire again as chained paths, and the final DEF has

.. code-block:: text

   NEW M2 ( 87777 7515 0 ) ( 87780 * ) ( 87849 * ) VIA23 ( * 7875 ) VIA23 ( 88209 * )

The database takes each step with its own extensions. The step from 87780 to 87849 keeps its default
extension of 9 nm at 87780, so its metal starts at 87771, 6 nm past the zero-extension end at 87777.
KLayout's DEF reader joins a path's short end step to the rest of the path and draws the whole with the
end's extension, so its metal starts at 87777:

.. code-block:: text

   Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0),
   first point 366948,147348) (line=519295, cell=, file=6_final.def)

Run 13's stream-out log has 116 of these warnings, and their first points are those of the 116 paths
that the fix below changes. Each named place is the middle
of the missing 6 by 18 nm piece (87.774 um is 3 nm outside 87.777 um). The same holds at the end of a path,
as in net47941's ``( 39900 * ) ( 39897 * 0 )`` and net47588's ``( 139650 * ) ( 139653 * 0 )``.

Each of the 59 ends lies 3 nm from an x that is a multiple of 3.99 um (seven 0.57 um gcells). They are at
these x positions:

.. list-table::
   :header-rows: 1

   * - end of the zero-extension step (um)
     - places
   * - 15.957, 19.953
     - 5, 5
   * - 39.897, 43.893
     - 8, 2
   * - 63.837, 67.833
     - 8, 2
   * - 87.777, 91.773
     - 17, 1
   * - 111.717
     - 4
   * - 135.657, 139.653
     - 4, 3

The 87.777 um column holds 17 of them, which is why it repeats in the report. Of the 59, 36 are the last
point of a path and 23 are the first point of a path. All are on M2. They lie on 56 nets, and 45 of these
connect a repeater that placement repair added (``placeNNNNN``). The 116 ends are of four kinds:

.. list-table::
   :header-rows: 1

   * - form of the end
     - ends
     - missing from the GDS
   * - last point of a path
     - 37
     - 36
   * - first point of a path
     - 24
     - 23
   * - last point before a via
     - 21
     - 0
   * - at a via, where the wire leaves it with zero extension
     - 34
     - 0

At a via, the via's M2 enclosure (14 nm each side) covers the 6 nm. Another wire or via covers them at
two of the open ends.

Fix
---

``flow/wire_ends.tcl`` runs in the final stage after the ECO and before the database is written. In each
wire it finds the straight runs of a path and gives an end of explicit extension the extension that the
metal of the run already reaches past it (6 nm here), then writes the wire again and reads it back. The
per-segment metal that the database holds is the same before and after, and the stream-out draws the
joined path to the same end. The DEF line above becomes ``NEW M2 ( 87777 7515 6 ) ( 87780 * ) ( 87849 * )``.
``make wire-ends`` applies the step alone to ``build/flow/6_final.odb`` and writes its DEF again.

A wire that holds patch rectangles is not written again, because the decoder's rectangle cannot be read
from Tcl. Such a wire is listed in the log as left as it was. Run 13's final database has none.

Run 13's final database with the fix
------------------------------------

Run 13's ``6_final.odb`` was copied into a build folder, and ``make wire-ends`` of commit eb2974c was run
on it. Then followed ``make -o build/flow/6_final.odb gds``, ``signoff run signoff/sigx.toml --only lvs
-j 2`` and ``signoff run signoff/sigx.toml --only drc -j 2``, each with its own ``--out`` folder:

.. code-block:: text

   wire ends: 116 ends extended on 106 nets, 0 left as they were
   FAIL  lvs          6 of 8 items passed, 250 s
           fail pending/gds/wires: nothing fails under the pending row sigx:lvs:gds/wires: remove the row
   OPEN  drc          3 of 25 items passed, 2286 s

The lvs failure is the pending row itself, which has nothing left under it. The stream-out log still has
its 116 warnings on joined paths, since the paths are joined as before and now end where the database's
metal does.

.. list-table::
   :header-rows: 1

   * - item
     - run 13
     - run 13 with the wire-end step
   * - lvs gds/wires
     - 59 missing
     - 0
   * - lvs shorts
     - 2,173
     - 2,173 (the same text)
   * - lvs opens
     - 0 of 119,417 nets
     - 0 of 119,417 nets
   * - lvs gds/cells, wells, devices, ports
     - pass
     - pass (the same text)
   * - drc gds/wires
     - 59 missing
     - 0
   * - drc deck markers, judged and stock (same 103 windows)
     - 30,011 and 53,494
     - 30,011 and 53,494 (the same 83,505 lines of markers)
   * - DEF lines changed
     -
     - 116 on 106 nets, and none outside the nets section

The 106 nets were also compared shape by shape between the two databases. Their 116 changed segments
leave the merged metal of each net on each layer as it was (428 net and layer pairs). Run a second time,
the step changes nothing. With a writer that was broken on purpose (every extension 1 nm longer), the
read-back comparison stopped the step at the first changed net.

Router patches kept
-------------------

The final database above holds no patch rectangles, where the router's database holds 252,222 of them on
85,066 nets. ``extract_parasitics`` writes every wire again without them, and the final stage wrote its
database after the extraction. Since commit 46e5e71 the final stage writes the filled route as
``6_1_fill.odb`` before the extraction, lists the masters that the ECO changes in ``6_final_swaps.txt``,
and ``flow/final_write.tcl`` writes the final database and DEF from that copy with those masters. On run
13's route (the same ``5_2_route.odb``, the final stage of that commit on 3 threads) the ECO ended as in
run 13 (setup +0.76 ps, hold +0.30 ps, 171 swaps). The wire-end step found no end to change, and the
stream-out log has no warning on joined paths, since the router's own wires keep each short step as a
path of its own. ``--only lvs`` and ``--only drc`` (each on 2 jobs, own ``--out``) gave:

.. list-table::
   :header-rows: 1

   * - item
     - run 13 (no patches)
     - run 13's route with patches
   * - lvs gds/wires
     - 59 missing
     - 0
   * - lvs shorts
     - 2,173
     - 2,192
   * - M2 corner spacing (M2.S.6)
     - 427
     - 3
   * - M3 corner spacing (M3.S.6)
     - 2,073
     - 6
   * - M2 spacing (M2.S.2)
     - 2
     - 0
   * - M4 spacing (M4.S.1, M4.S.2)
     - 204, 240
     - 230, 302
   * - M4 bends (M4.AUX.3)
     - 246
     - 260
   * - M5, M6 and M7 spacing (M5.S.2, M6.S.1, M6.S.2, M7.S.2)
     - 54, 2, 0, 0
     - 52, 2, 16, 4
   * - markers in rules that stock blocks break too (not judged)
     - 53,494 in 20 rules
     - 54,190 in 18 rules

The patches clear nearly all corner-spacing markers on M2 and M3, and the route, cut after iteration 0,
still breaks spacing on M4 to M7 and shorts its nets. The 19 extra shorts were not read.

Not checked
-----------

- drc ran on the sign-off's default draw of 103 windows only.
- A wire that still carries patch rectangles is not written again by the wire-end step. On the router's
  own wires no end needed it, and whether the step is still needed on a converged route is not known.
