Region latency on the RTL and the top netlist
=============================================

This file is written by ``scripts/region_latency.py`` (``make region-latency``), so
rerun that and edit the script rather than this file. It measured the source of commit
ef9035e.

The top bench ran ``+test=workload`` in Verilator on the RTL. The bench also ran it in
the four-state simulator on the top's netlist ``build/iso_top/final.v`` with the tile's
netlist ``build/iso_tile/final.v`` in each of the eight tiles, the kit's cell models,
the bench's memory model and no delays, from a random start of the top's registers.
Fill, decap and tap cells were left out of copies of the netlists. Each latency counts
clk edges from a region's first particle buffer read to its last result beat. The check
passes when every region takes the same latency on both runs, that latency is the same
for every region, and it is at most 40 cycles.

======  ===  =======  =======
Region  RTL  Netlist  Verdict
======  ===  =======  =======
0       33   33       same
1       33   33       same
2       33   33       same
3       33   33       same
4       33   33       same
5       33   33       same
6       33   33       same
7       33   33       same
8       33   33       same
9       33   33       same
10      33   33       same
11      33   33       same
12      33   33       same
13      33   33       same
14      33   33       same
15      33   33       same
16      33   33       same
17      33   33       same
18      33   33       same
19      33   33       same
20      33   33       same
21      33   33       same
22      33   33       same
23      33   33       same
======  ===  =======  =======

Result: PASS. The RTL took 108 s to build (an unchanged build is reused) and 0 s to run,
the netlist 141 s to build and run.
