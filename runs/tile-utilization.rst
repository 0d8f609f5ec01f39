Tile utilization on the final tile
==================================

The specification asks for tiles at 58% utilization, and its plan applies the
figure to the tile's cells after scan and repair. Until this record both of
our checks read the tile's floorplan database, where the floorplan stage had
just sized the core as the cell area divided by 0.58, so they read the sizing
back and could not fail (release 1.6: 0.5791). Sign-off's recorded figures of
release 1.6's final tile give 308,023 um2 of cells in a core of 457,706 um2,
which is 67.3%.

The checks now measure where the target can fail. ``check-targets`` takes the
final tile and holds its cell area (fill, decap and tap cells left out, as in
sign-off's ``cell_area_um2``) over its core area to 58% within the one
tolerance of ``flow/gcr/settings.tcl`` (1 point). The floorplan check in CI
takes the placed tile and holds it to at most 59%, since the later stages only
add cells. Both failed on release 1.6's tile, rebuilt from ``6b6e96a`` in a
fresh clone (runs ``tile-rebuild-16`` and ``top-rebuild-16``, whose sign-off
figures equal release 1.6's):

.. code-block:: text

   TARGET FAIL tile utilization 0.6730, 308023 um2 of cells in 457706 um2 of core (target 0.58 +/- 0.01)
   MISS placed tile utilization 0.6092, at most 0.59 (0.58 + 0.01)
   check_floorplan: 1 miss(es)

Where the area comes from
-------------------------

Cell area after each stage of the tile (``report_design_area``, um2), for the
release and for two trials of the tile alone at the largest outline that the
frozen area of 0.496 mm2 allows (672.96 x 737.10 um, core 665.28 x 729.54 um,
release 1.5's outline). Trial ``tile-util-a`` builds the clock tree from
``sg13g2_buf_2`` and ``sg13g2_buf_4`` with 200 um between buffers, in place of
``sg13g2_buf_8`` every 100 um. Trial ``tile-util-b`` also synthesizes without
hierarchy. Both are ``make gcr_tile`` of ``6b6e96a`` in folders of their own
with these changes:

.. code-block:: text

   flow/gcr_tile/floorplan.tcl   die 672.96 x 737.10 um, core 3.84 um and 3.78 um inside it
   flow/gcr_tile/cts.tcl         clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8
                                     -sink_clustering_max_diameter 100 -distance_between_buffers 200
                                     -buf_list {sg13g2_buf_2 sg13g2_buf_4} -root_buf sg13g2_buf_4
                                     -tree_buf sg13g2_buf_4 -sink_clustering_buffer sg13g2_buf_2
                                     -repair_clock_nets -dont_use_dummy_load
   flow/gcr_tile/config.mk       SYNTH_HIERARCHICAL = 0 (tile-util-b only)

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.6
     - ``tile-util-a``
     - ``tile-util-b``
   * - floorplan (scan flops, shared ties)
     - 265,064
     - 265,064
     - 257,140
   * - placed (spares, port buffers, diodes, repair)
     - 278,828
     - 279,399
     - 274,631
   * - clock tree and hold cells
     - 302,640
     - 293,949
     - 290,816
   * - repair on global routes
     - 308,018
     - 299,519
     - 298,587
   * - final
     - 308,023
     - 299,525
     - 298,587
   * - core
     - 457,706
     - 485,348
     - 485,348
   * - placed / final utilization
     - 60.9% / 67.3%
     - 57.6% / 61.7%
     - 56.6% / 61.5%
   * - sign-off setup / hold at slow / fast (ns)
     - +0.180 / +0.080
     - +0.243 / +0.078
     - -0.147 / +0.071

The tree builder makes an H-tree for each of the 21 clock nets (``clk`` and
the 20 gated clocks). In the release it placed 869 ``sg13g2_buf_8``
(20,500 um2), most of which drive two to five loads. The tree of
``tile-util-a`` has 665 ``sg13g2_buf_4`` (9,700 um2) and closes timing with
more setup slack than the release. Flat synthesis saves 7,900 um2 of logic, but the placement and routed repair
take back all but 900 um2 of it and setup fails at sign-off.

At 59% the frozen outline holds at most 286,355 um2 of cells. The placed
trials already carry 274,600 to 279,400 um2, which leaves 7,000 to 11,700 um2
for the clock tree, the hold cells and the repair on routed wires, and the
trials spent 20,100 and 24,000 um2 there. The target is therefore missed
at 67.3% and listed in ``signoff/pending`` under ``check-targets`` and
``check-floorplan``. The best figure within the frozen area is
``tile-util-a``'s 61.7%.

Not run
-------

- Neither trial was built into the top or signed off in full. Only
  ``signoff run --only timing`` ran on each final tile.
- A tree with ``sg13g2_buf_2`` leaves (the option above left them at
  ``sg13g2_buf_4``) and spare groups with one flop instead of two were not
  tried. They would save about 3,000 and 1,000 um2.
- Releases 1.5 and 1.4 were not measured with the corrected check. Their
  recorded sign-off figures give 315,165 um2 of cells in 485,348 um2 of core,
  64.9%.
