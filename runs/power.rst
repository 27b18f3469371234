The top's power from release 1.2 to 1.3
=======================================

Sign-off counts each hardened tile in the top at the power of the tile's own
sign-off run. The tile's run takes its activity from the top's bench
(``designs/iso_tile.json``: ``iso_top_tb``, ``+test=workload``, instance
``dut.u_tile_0_0``). The top's power on the workload fell from 137.6 mW
(release 1.2, the least pT ECO) to 115.5 mW (release 1.3), and eight times
the tile's fall from 8.02 mW to 5.22 mW accounts for it.

Cause
-----

The tile did not change its power. Its workload did. Release 1.3's bench
writes the eight least pT values first and their complements between the
two batches of regions, so the run grows from 308 ns to 1,173 ns with the
same 24 regions, and the tiles are idle for most of it. An idle tile still
draws 4.4 mW in its clock tree and flop clock pins, against 8.3 to 9.1 mW
while regions flow. The least pT filter also empties most particle slots
(198 of 768 slots of tile 0 hold a particle in 1.3, 673 in 1.2), which cuts
the datapath's switching. No activity went unmatched: every pin of both
netlists took activity from the workload (the sign-off's list of
unannotated pins is empty in every run below).

Release 1.2's ECO top ran the patched bench, which equals release 1.3's,
but its tile figure came from the tile's run on the unpatched 308 ns
workload. That top's 137.6 mW therefore mixed two workloads, and it is the
1.2 figure that was wrong, not the 1.3 figure.

Runs
----

Sign-off's power check alone (``signoff run signoff/iso_tile.toml --only
power``) on the tile layouts of tags ``v1.2`` and ``v1.3``, rebuilt at four
threads (both GDS files equal the releases' byte for byte), each with the
bench of either release:

====================  ===========  ===========  ===========  ===========
Tile layout, bench    1.2, 1.2     1.3, 1.2     1.2, 1.3     1.3, 1.3
====================  ===========  ===========  ===========  ===========
Power                 8.024 mW     8.126 mW     5.199 mW     5.224 mW
Combinational         2.63 mW      2.75 mW      0.63 mW      0.66 mW
Sequential            3.98 mW      3.97 mW      3.16 mW      3.16 mW
Run length            308.05 ns    308.05 ns    1,173.29 ns  1,173.29 ns
====================  ===========  ===========  ===========  ===========

The first and last columns equal ``runs/signoff.csv`` of each release. The
layout moves the figure by 0.02 to 0.10 mW, the workload by 2.8 mW. A
window of the 1.3 run from 100 to 500 ns, while the least pT values are
written, gives 4.42 mW with 0.03 mW combinational. The power check of each
of the eight tile instances on the 1.3 layout and workload gives 5.218 to
5.227 mW, 41.79 mW in all against eight times 5.224 mW, so ``u_tile_0_0``
stands for every tile.

Corrected figure
----------------

On release 1.3's workload the 1.2 ECO top would read 137.58 mW less eight
times (8.024 - 5.199) mW, which is 114.98 mW, against 115.5 mW for 1.3. This
is arithmetic on the tile runs above and the top's recorded figure; neither
top was signed off again for it. Release 1.3's 115.5 mW stands, since its
tiles and top share one run, and no input of the project needs changing.

Not done
--------

``designs/iso_tile.json`` is a copy of the top's bench entries and lacks
the ``+test=least_pt`` run that ``design.json`` has. Power does not read
that run, but the tile's bench and coverage checks miss it. No check yet
compares the two files.
