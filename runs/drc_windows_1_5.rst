DRC windows of the change
=========================

Release 1.5 changes dispatch in metal alone. The edit list rewires three spare cells of clusters 011, 016 and
021, so nine nets change: the three new nets ``eco_residency_keep``, ``eco_residency_clear_0`` and
``eco_residency_clear_1``, the three nets ``_11040_``, ``_11045_`` and ``_11046_`` that gain or lose a pin, and
the three clusters' tie nets. Sign-off's ``drc`` check runs the deck on 36 of dispatch's 165 windows, which the
run draws from its seed, so a window of the change is checked only when some run of the changed layout draws
it. This record lists those windows and the runs that drew them, on the changed layout whose ``final.def`` has
the SHA-256 ba09b5ab1fc7 and whose GDS has f1193874eefa.

Finding the windows
-------------------

``scripts/drc_windows.py --level session_dispatch`` lays the report's 165 windows on dispatch's die of
105.84 x 149.85 um, 11 columns of 9.622 um from the west edge by 15 rows of 9.990 um from the south edge, and
places each window file of a run by its via shapes, as it does for the top. With ``--nets`` it reads a list of
nets in the format of ``metal_eco_changes.txt``, and with ``--nets-from-def-diff START FINAL`` it takes every
net whose pins or routing differ between the two layouts. It then finds the windows that hold a wire, a via or a
pin of those nets in the final DEF, with wires at their layer's width, vias by their definitions and pins by the
cells' LEF shapes as placed. You can reproduce the list with the command at the head of
``runs/drc_windows_1_5.txt``, which holds the script's output.

The edit list's nine nets and the diff against release 1.4's ``final.def`` agree: six nets changed, three were
added, none was removed and no neighbour moved. Sign-off's ``frozen`` check counts the same nine
(``nets_rerouted`` 9 in signoff-1.5-dispatch). They lie in nine windows of columns 7 and 8, rows 8 to 13. Every
shape of the nine nets is at least 0.1 um from the edge of a window that it does not reach.

.. list-table:: Windows that hold the changed nets
   :header-rows: 1

   * - Column, row
     - Window (um)
     - Nets
     - Drawn by
   * - 7, 8
     - x 67.35 to 76.97, y 79.92 to 89.91
     - ``_11040_``
     - signoff-1.5-dispatch, drc-1.5-seed-4
   * - 7, 9
     - x 67.35 to 76.97, y 89.91 to 99.90
     - ``_11040_``, ``_11046_``, ``eco_residency_keep``, ``spare_011_low``
     - signoff-1.5-dispatch, drc-1.5-seed-4
   * - 7, 10
     - x 67.35 to 76.97, y 99.90 to 109.89
     - ``_11046_``, ``eco_residency_clear_0``, ``eco_residency_keep``
     - drc-1.5-seed-4
   * - 8, 10
     - x 76.97 to 86.60, y 99.90 to 109.89
     - ``eco_residency_clear_0``
     - drc-1.5-seed-2, drc-1.5-seed-4
   * - 7, 11
     - x 67.35 to 76.97, y 109.89 to 119.88
     - ``_11046_``, ``eco_residency_clear_0``, ``eco_residency_keep``, ``spare_016_low``
     - signoff-1.5-dispatch, drc-1.5-seed-2
   * - 7, 12
     - x 67.35 to 76.97, y 119.88 to 129.87
     - ``_11046_``, ``eco_residency_clear_1``, ``eco_residency_keep``
     - signoff-1.5-dispatch
   * - 8, 12
     - x 76.97 to 86.60, y 119.88 to 129.87
     - ``_11045_``, ``_11046_``, ``eco_residency_clear_1``
     - drc-1.5-seed-2, drc-1.5-seed-4
   * - 7, 13
     - x 67.35 to 76.97, y 129.87 to 139.86
     - ``_11045_``, ``eco_residency_clear_1``, ``eco_residency_keep``, ``spare_021_low``
     - signoff-1.5-dispatch
   * - 8, 13
     - x 76.97 to 86.60, y 129.87 to 139.86
     - ``_11045_``
     - signoff-1.5-dispatch, drc-1.5-seed-2, drc-1.5-seed-4

The runs
--------

signoff-1.5-dispatch is the full sign-off run of ``signoff/session_dispatch_1_5.toml`` at the default seed. The
two draws ran beside it, each with its own ``--out`` folder::

   signoff run signoff/session_dispatch_1_5.toml --only drc --seed N -j 3 --out BUILD/so-drc-1_5-seedN

.. list-table:: Runs of the changed layout
   :header-rows: 1

   * - Run
     - Seed
     - ``drc`` check
     - Windows of the change drawn
     - Result
   * - signoff-1.5-dispatch
     - default
     - 572 s
     - 6 of 9
     - pass, 0 violations
   * - drc-1.5-seed-2
     - 2
     - 407 s (408 s in all)
     - 4 of 9
     - pass, 0 violations
   * - drc-1.5-seed-4
     - 4
     - 413 s (415 s in all)
     - 6 of 9
     - pass, 0 violations
   * - At least once
     -
     -
     - 9 of 9
     -

No run found a violation of a rule that stock blocks keep. The three runs drew 68 of the die's 165 windows
(41.2%), and every window of the change was drawn. Windows (7, 10), (7, 12) and (7, 13) were drawn by one run
each. No window of the change is left unchecked.

The default seed drew the same 36 windows on release 1.4's layout, on metal-rehearsal-2's and on this one, and seeds 2
and 4 drew the same windows on two builds of the changed layout. The draw thus follows from the seed and the die,
so earlier runs show which seeds reach the windows of a later change. Only a run of the changed layout itself
counts, however.

Draws on an earlier build
-------------------------

Seeds 2 to 5 ran first on an earlier build of the changed layout (``final.def`` 9988ff20db48, from an earlier
edit list), and none of them counts here. The layout was rebuilt while seeds 4 and 5 ran. Their reports give the
hashes of the new files, because a run names its inputs' hashes when it ends, but their window files were cut
before the new ``final.def`` was written, and their copies of the layout equal that of seed 2. The
script therefore refuses a run whose window files are older than the layout's DEF or GDS. The draws were then
repeated on the current build. Seeds 3 and 5 were not repeated, because seeds 2 and 4 with the default draw
covered every window.

Failing inputs
--------------

The script keeps its behaviour at the top: on release 1.4's six top runs it gives the same windows and figures
as ``runs/drc_windows_1_4.txt``. It was seen to fail with exit status 1 on each of these inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Message
   * - a copy of signoff-1.5-dispatch's report without the note on its windows
     - no note on the windows that the deck ran on
   * - a copy of that run with ``window5.gds`` cut to 4 MB
     - broken record at byte 3999996
   * - release 1.4's dispatch run against the changed layout
     - lists 0 inputs that are release_1_5/metal/session_dispatch/final.def of a build, not one
   * - the top's run given as a dispatch run
     - is a run of crypto_tile, not session_dispatch
   * - the edit list's nets with ``eco_residency_keep`` renamed ``eco_residency_hold``
     - net eco_residency_hold is not in the layout
   * - a diff that ends at release 1.4's layout, not at the runs' layout
     - the diff ends at build/session_dispatch/final.def, not at the runs' layout
   * - seed 2 of the earlier build
     - judged another build/release_1_5/metal/session_dispatch/final.def than the build given
   * - seeds 4 and 5 of the earlier build
     - its windows were cut before build/release_1_5/metal/session_dispatch/final.def was written, so it judged an
       earlier layout
