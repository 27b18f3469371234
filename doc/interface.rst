Waitara-ISO interface
=====================

Waitara-ISO is one isolation engine of the Level-1 correlator. For each detector
region it compares every candidate with every particle, sums the pT of the
particles that lie inside each candidate's isolation cone, and divides that cone
sum by the candidate's pT. The engine takes one region every 8 cycles of ``clk``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Notes
   * - ``clk``
     - compute clock
     - 891 ps (1.122 GHz). Particle, candidate and result ports, the register
       file.
   * - ``reg_clk``
     - register port clock
     - 10 ns or longer, asynchronous to ``clk``. It may stop between accesses,
       after the cycle in which ``reg_ack`` is high. Register port only.
   * - ``rst_n``
     - compute reset
     - Low active, asynchronous to ``clk``. Hold it low for at least 2 ``clk``
       cycles.
   * - ``reg_rst_n``
     - register reset
     - Low active, asynchronous to both clocks. Hold it low for at least 2
       ``reg_clk`` cycles.

Both clocks must run while a reset is asserted, because the registers behind the
reset synchronizers are reset synchronously. Each reset passes two flops in each
clock that it resets, on its fall as on its rise, so the engine acts on a fall at
the third edge of that clock after it, or at the fourth where the fall comes
within a flop's setup and hold window. Only the ports named under resets below
respond at once.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Use
   * - ``part_valid``, ``part_data``
     - 1, 1024
     - in
     - ``clk``
     - Particle beat: 16 particle words
   * - ``part_ready``
     - 1
     - out
     - ``clk``
     - The engine takes a particle beat
   * - ``cand_valid``, ``cand_data``
     - 1, 128
     - in
     - ``clk``
     - Candidate beat: 2 candidate words
   * - ``cand_ready``
     - 1
     - out
     - ``clk``
     - The engine takes a candidate beat
   * - ``res_valid``
     - 1
     - out
     - ``clk``
     - A result beat is on the result ports
   * - ``res_index_0``, ``res_sum_0``, ``res_ratio_0``
     - 4, 21, 8
     - out
     - ``clk``
     - Result of the even candidate of the beat
   * - ``res_index_1``, ``res_sum_1``, ``res_ratio_1``
     - 4, 21, 8
     - out
     - ``clk``
     - Result of the odd candidate of the beat
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 1, 1, 12, 32
     - in
     - ``reg_clk``
     - Register access
   * - ``reg_ack``, ``reg_rdata``
     - 1, 32
     - out
     - ``reg_clk``
     - Register acknowledge and read data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 9, 9
     - in, in, out
     - none
     - Scan. Hold ``scan_en`` at 0 in normal operation.

Data formats
------------

A particle word is 64 bits wide. Particle ``i`` of a beat (0 to 15) is
``part_data[64*i+63:64*i]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [13:0]
     - pT
     - unsigned, 0.25 GeV
   * - [23:14]
     - eta
     - signed two's complement, pi/720, region-local
   * - [33:24]
     - phi
     - signed two's complement, pi/720, region-local
   * - [36:34]
     - type
     - class 0 to 7, selects the thresholds
   * - [37]
     - present
     - 1 for a particle, 0 for an empty slot, which adds nothing
   * - [62:38]
     - reserved
     - ignored
   * - [63]
     - first
     - read in particle 0 only (``part_data[63]``); ignored in particles 1 to 15

A candidate word uses the same layout for pT, eta and phi. Candidate lane 0 is
``cand_data[63:0]`` and lane 1 is ``cand_data[127:64]``. Bits [62:34] of both
lanes, and bit 63 of lane 1, are ignored. Bit 63 of lane 0 (``cand_data[63]``) is
the first flag. An absent candidate is sent as a zero word. It is processed like
any other candidate at eta 0 and phi 0, and its ratio is 255 because its pT is 0.

Regions
-------

A region is exactly 8 particle beats (128 particles) and exactly 8 candidate beats
(16 candidates). The first flag is set on beat 0 of a region and clear on beats 1
to 7. Candidate beat ``k`` carries candidate ``2k`` in lane 0 and candidate
``2k+1`` in lane 1.

The particle and candidate ports are valid/ready ports. A beat is transferred on a
rising edge of ``clk`` where both valid and ready are high. Valid may rise and fall
freely, and data is read only on a transfer. The two ports are independent: either
stream can run ahead of the other, and the engine holds ready low while it has no
room.

Regions are paired by order. The n-th complete region on the particle port goes
with the n-th complete region on the candidate port, counted from the last compute
reset.

Framing
~~~~~~~

Each ingest counts the beats of the region it is taking. After a compute reset it
discards beats until one with the first flag set. That beat starts a region, and
the discarded beats are not errors. A beat whose first flag contradicts the count
is a framing error, as given under framing errors below.

Isolation function
------------------

For candidate ``c`` and particle ``p`` of the same region::

    deta = eta(p) - eta(c)              (11-bit signed)
    dphi = phi(p) - phi(c)
    dr2  = min(|deta|, 127)^2 + min(|dphi|, 127)^2      (0 to 32,258)

The particle passes when all three of these hold::

    present(p) = 1
    pT(p) >= pt_min
    inner < dr2 <= outer

where ``pt_min``, ``inner`` and ``outer`` are the least pT and the thresholds of the
particle's type. A particle whose pT equals the least pT passes. A particle below
the least pT of its type adds nothing to any cone, exactly like an empty slot.
With every least pT at 0, which is the reset value, the test is that of release
1.1. Note that a pair beyond the clamp on either axis can still pass an outer
threshold of 16,129 or more, and that ``inner >= outer`` passes nothing.

The cone sum of candidate ``c`` is the exact sum of the pT of every passing
particle of the region (21 bits, at most 128 x 16,383 = 2,097,024). The ratio is::

    ratio = 255                          if pT(c) = 0 or sum >= 2 * pT(c)
    ratio = floor(128 * sum / pT(c))     otherwise

so it is unsigned 1.7 fixed point, truncated, and saturates at 255.

Results
-------

Each region gives 8 result beats on 8 consecutive cycles, with ``res_valid`` high.
Beat ``k`` carries candidate ``2k`` on the ``_0`` ports and candidate ``2k+1`` on
the ``_1`` ports, with ``res_index_0`` = ``2k`` and ``res_index_1`` = ``2k+1``.
Results have no backpressure. When ``res_valid`` is low every ``res_index``,
``res_sum`` and ``res_ratio`` port is 0.

Regions leave in the order in which they were paired. A compute reset can cut a
region's results short, so frame regions on ``res_index_0`` = 0.

Timing of a region
~~~~~~~~~~~~~~~~~~

A region starts to drain at the first ``clk`` edge that is

* at least 2 cycles after the edge that transferred its last particle beat,
* at least 3 cycles after the edge that transferred its last candidate beat, and
* at least 8 cycles after the previous region started to drain.

The drain starts with the first read of the particle buffer, at edge 0. Every
later step has a fixed latency: the first result beat is driven from edge 26 (so
a receiver samples it at edge 27) and the last from edge 33, counted from the
drain start. The latency from the first buffer read to the last result is
therefore 33 cycles for every region. With both ports always valid, regions start to drain every 8
cycles.

Capacity
~~~~~~~~

The particle buffer holds two regions: the one being drained and the one being
written. The candidate queue holds five regions, from the first candidate beat
until the dividers take the region's pT, 18 cycles after its drain starts. A
buffer is full when each of its places holds a complete region, so ready never
falls inside a region. Either port's ready falls only when its buffer is full. A
full particle buffer takes a beat again at edge 7 of the drain that frees a bank,
and a full candidate queue at edge 19 of the drain whose pT the dividers take.
With both ports always valid, neither ready falls for more than the cycles that
keep the 8-cycle rate. At the full particle rate, candidates can run up to two
regions ahead of the region that is draining.

Framing errors
--------------

A beat whose first flag contradicts the count is a framing error:

* A beat with the first flag set while beats 1 to 7 of a region are expected. The
  incomplete region is dropped and the flagged beat starts a new region.
* A beat with the first flag clear right after a complete region. The beat is
  dropped, and the ingest discards every following beat until one with the first
  flag set, without counting them again.

Each framing error adds one to the port's count in ``FRAME_ERRORS`` and sets the
port's sticky bit in ``STATUS`` at the ``clk`` edge after the one that transferred
the offending beat. Because the pairing of later regions can no longer be
trusted, the first framing error on either port stops all results:

* A region whose drain starts 3 or more cycles after the edge that transferred
  the offending beat produces no results. Its first result would have been
  sampled 30 or more cycles after that edge.
* Regions whose drain starts before that edge or less than 3 cycles after it
  produce their results as usual.
* Both ports go on taking beats as before, and regions go on draining, so the
  error never stalls the sources.
* Only a compute reset clears the sticky bits and lets results flow again.

Register port
-------------

The register port is a request/acknowledge port on ``reg_clk``. You raise
``reg_req`` with ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and
hold all four steady until the engine raises ``reg_ack``. ``reg_ack`` is high for
exactly one ``reg_clk`` cycle. For a read, ``reg_rdata`` is valid in that cycle,
and you should sample it in no other. In the following cycle you either lower
``reg_req`` or present the next access. An access takes 3 to 6 ``reg_clk`` cycles
from the edge that first sees ``reg_req`` to the edge that raises ``reg_ack``. A
request held through a register reset is first seen at the first ``reg_clk`` edge
after ``reg_rst_n`` rises. A read returns the value that the register holds at one
``clk`` edge between the ``reg_clk`` edge that first sees ``reg_req`` and the rise
of ``reg_ack``. Accesses complete in the order in which they are made.

Addresses count 32-bit words. Reads have no side effect. A read of an unmapped
address (0x004 to 0x00F, and 0x020 and above) returns 0. A write to a read-only
or unmapped address is acknowledged and ignored. The ``PT_MIN`` registers exist
from release 1.2, which also changes ``ID``, so that software can tell the two
engines apart. In release 1.1, ``ID`` reads 0x4953_4F01 and addresses 0x018 to
0x01F are unmapped.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4953_4F02
     - Engine identifier
   * - 0x001
     - ``STATUS``
     - RO
     - 0
     - [0] particle framing error, [1] candidate framing error, [2] results
       stopped (bit 0 or bit 1). All sticky until a compute reset.
   * - 0x002
     - ``FRAME_ERRORS``
     - RO
     - 0
     - [15:0] particle framing errors, [31:16] candidate framing errors. Each
       saturates at 65,535.
   * - 0x003
     - ``REGIONS``
     - RO
     - 0
     - [31:0] regions whose drain has started since the compute reset,
       wrapping. A region is counted at edge 0 of its drain.
   * - 0x010 + c (c = 0 to 7)
     - ``THRESHOLD_c``
     - RW
     - 0x1299_0000
     - [14:0] ``inner``, [30:16] ``outer`` of particle class ``c``. Bits 15 and 31
       read 0. The reset value is ``inner`` 0 and ``outer`` 4,761 (69^2).
   * - 0x018 + c (c = 0 to 7)
     - ``PT_MIN_c``
     - RW
     - 0
     - [13:0] least pT of particle class ``c``, in the particle word's pT units
       (0.25 GeV). Bits 31 to 14 read 0, and writes to them are ignored.

``STATUS``, ``FRAME_ERRORS`` and ``REGIONS`` are cleared by the compute reset. The
``THRESHOLD`` and ``PT_MIN`` registers are reset by the register reset only.

Threshold changes
~~~~~~~~~~~~~~~~~

Every region is compared with the thresholds and least pT values of all eight
classes as they stood at one instant, so a region never sees a mixture of old and
new values. A change applies from a region boundary. The rules below hold for a
write of ``THRESHOLD_c`` and of ``PT_MIN_c`` alike. Below, a region's first result
leaves at the ``clk`` edge that drives its first result beat, and "within 32
cycles" includes the 32nd:

* A region whose first result leaves within 32 cycles of ``clk`` after the
  ``reg_clk`` edge that first sees the write's ``reg_req`` uses the old value.
* A region whose first result leaves 40 or more cycles after ``reg_ack`` rises
  uses the new value.
* A region in between uses either the old or the new value.

When several registers are written, each write applies by these rules on its
own. A register reset is treated like a write of all sixteen reset values: regions
whose first result leaves within 32 cycles after ``reg_rst_n`` falls use the old
values, and those whose first result leaves 44 or more cycles after it falls use
the reset values, until the next write.

Resets
------

Compute reset
~~~~~~~~~~~~~

While ``rst_n`` is low, ``part_ready`` and ``cand_ready`` are low. They fall in
the same cycle as ``rst_n``, without waiting for a clock edge. ``res_valid`` and
every ``res_index``, ``res_sum`` and ``res_ratio`` port fall to 0 with them. Like
any asynchronous change, a fall within your setup and hold window of a ``clk``
edge can give you a partly cleared beat at that edge, so discard the beat taken
at the edge at which you assert ``rst_n``. These ports stay 0 while ``rst_n`` is low and until the
second ``clk`` edge after it rises, and ``res_valid`` then stays low until new
results leave.

At the edge at which the engine acts on the reset (see clocks and resets), it
clears the particle buffer, the candidate
queue, the dividers, the result output, ``STATUS``, ``FRAME_ERRORS`` and
``REGIONS``. It cuts off every region in flight, including one whose results are
partly out.

A compute reset leaves the thresholds and the register port alone. You can read
and write registers while ``rst_n`` is held low.

After ``rst_n`` rises, each ready is high at the fifth ``clk`` edge at the
latest, and each ingest discards beats until one with the first flag set. The
sources are expected to restart together on a region boundary. The first complete
particle region after the reset is paired with the first complete candidate region
after it. Regions use the thresholds as they stand, by the rules above.

Register reset
~~~~~~~~~~~~~~

While ``reg_rst_n`` is low, ``reg_ack`` is low. It falls in the same cycle as
``reg_rst_n``. The register file leaves the reset only after the register port
has, so an aborted access is never applied after the reset ends. A register reset returns the eight thresholds and the eight least
pT values to their reset values and aborts the access in flight, which is never acknowledged. The access is made
again once the reset ends: if ``reg_req`` is still high, the engine takes it as a
new access. A write that was aborted may or may not have been applied before the
reset, so repeat it.

A register reset leaves the particle, candidate and result ports, ``STATUS``,
``FRAME_ERRORS`` and ``REGIONS`` alone. Regions keep flowing, and the reset values
apply by the rules under threshold changes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A ``THRESHOLD`` or ``PT_MIN`` write while a region drains
     - The region uses one complete set, old or new, by the rules under threshold
       changes.
   * - A read of ``STATUS``, ``FRAME_ERRORS`` or ``REGIONS`` in the cycle in which
       a sticky bit is set or a count changes
     - The read returns the value before or after the change. The order is free.
   * - A read of ``STATUS``, ``FRAME_ERRORS`` or ``REGIONS`` while a compute reset
       starts
     - The read returns the value before the reset or 0. The order is free. From
       the fourth ``clk`` edge after ``rst_n`` falls, when the engine has acted
       on the reset, these registers read 0 until the reset ends.
   * - Framing errors on both ports in one cycle
     - Both are counted, and both sticky bits are set.
   * - A compute reset during a register access
     - The access completes normally.
   * - A register reset during an access
     - The access is aborted and never acknowledged. Repeat it.
   * - A register reset and a ``THRESHOLD`` or ``PT_MIN`` write in the same cycle of
       ``clk``
     - The reset wins and the register takes its reset value.
   * - Both resets together
     - Each does what it does alone.
   * - A transfer in the first cycle after a reset ends
     - The engine takes it only if the matching ready is high in that cycle. No
       ready is high while the logic behind it is in reset.
