Tile IR check fed at the top's landings
=======================================

The tile's sign-off ``ir`` check used to feed each rail along the whole of the tile's M6
pins. The top's M7 straps land on those pins only east of the spine band, so that feed
left out the run of M6 under the band, and read 0.304% in release 1.1 against the IR
report's 0.665% for the tile fed at the landings. The locked shares are now 0.7% for the
tile, fed at the landings, and 1.7% for the top.

The ``[power]`` table of the tile's sign-off configuration now holds the 200 landings a
rail, in the tile's own coordinates, written by ``make tile-feed-points`` from the landings
step of the IR report (``scripts/tile_feed_points.py``). The landings are the same under all
eight placements, and the script fails otherwise. Every ``make ir-report`` compares the
configuration with the landings it finds and fails if they differ.

Run: ``signoff run signoff/binning_tile.toml -j 3 -D variant=eco --only ir`` on the
tile database of the 91f0dea build (release 1.1), with the power of its own virus run.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 448 s
           note: static, with ideal supplies: VDD at the 200 points of power.sources; VSS at the 200 points of power.sources
   drop/VDD  0.594 % (at most 0.7), 4.16 mV at hold5375 (3.429, 62.37)
   drop/VSS  0.55671 % (at most 0.7), 3.9 mV at place4197 (3.375, 62.1)

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
     - share
   * - whole M6 pins (release 1.1 sign-off)
     - 0.304%
     - -
     - 0.5%
   * - landings, sign-off ``ir`` check
     - 0.594%
     - 0.557%
     - 0.7%
   * - landings, IR report (vias as source squares)
     - 0.665%
     - 0.631%
     - not judged there

Both worst cells lie at the west edge (x = 3.4 um), under the spine band, where the
current runs along M6 from the first landing at x = 14.0 to 14.9 um. The sign-off check
reads less than the IR report because it feeds points and takes the kit's resistances. The
whole sign-off run of the tile with this feed has not been run on this database; the next
build's whole run will be.
