Tile cell count at three and four columns
=========================================

The tile was synthesized at the SS corner with RVT and LVT cells, registers
kept, against the functional constraints (891 ps). The count at three
columns used a copy of the package with ``COLUMNS = 3`` in the build folder
(``make iso_tile-count``). Both builds meet the clock by the synthesis
estimate of the layout.

=======  ======  =========  ==========  ===============
COLUMNS  Cells   Registers  Area um2    Estimated slack
=======  ======  =========  ==========  ===============
4        16,105  3,153      2,311.7     \+3 ps
3        12,176  2,671      1,801.3     \+2 ps
=======  ======  =========  ==========  ===============

Four columns is the value nearest the planned 25,000 cells, so the tile
stays at ``COLUMNS = 4``. The count is 36% under that estimate. The cell
area is not, since the floorplan at 58% gives 97.7 x 48.9 um, close to the
planned 100 x 50 um. Of the registers at four columns, 1,632 are the pair
array's pipeline (51 bits for each of the 32 pairs), 1,010 hold candidates
and thresholds, and the rest are the input, flag and output registers.
