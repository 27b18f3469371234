Top cell count
==============

The top was synthesized at the SS corner with RVT and LVT cells, registers
kept and same polarity, against the functional constraints (891 ps), with
the eight tiles and eight memories as black boxes read from their Liberty
and LEF views (``make iso_top-synth``). The reset synchronizers keep their
flops with an asynchronous reset, the only ones in the design, and the 41
instantiated clock gates stay as written. Every other register is a plain
DFFHQN that the floorplan swaps for its scan twin.

===========================  ===========  ==========
Figure                       Cells        Area um2
===========================  ===========  ==========
Top's own cells              29,804       4,957.7
Registers, DFFHQN            10,125       2,952.5
Registers, asynchronous      12           4.5
Clock gates                  41           10.8
Tiles (black boxes)          8            21,867.4
Memories (black boxes)       8            12,139.3
===========================  ===========  ==========

The count is half as large again as the plan's estimate of 20,000 for the
top. The registers explain most of it: 10,137 against the units' estimates,
of which the candidate buffer holds about 2,900 and the particle path (ingest
register and read register) 1,216. Synthesis estimates that the clock is
missed by 3 ps once the layout's wires, tree and port buffers are counted.
The specification bounds synthesized cells at 1.5 times its figure of
40,000, so the count stands well inside it.

Placement adds about 15,000 cells, mostly buffers: 764 port buffers, 866
buffers behind the tie cells of the memories' unused write bits, and the
repeaters of timing-driven placement on the wide buses that cross the
450 um die. The placed top holds 44,900 cells without its 8,736 taps and
end caps (runs/iso_top_place.rst).

The tile's area here comes from its own timing view, written from its
routed layout.
