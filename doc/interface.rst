====================
Louvar-SCH interface
====================

The plane ``louvar_sch`` takes 64-byte cells from 16 ingress link layers on its
south edge and hands them to 16 egress link layers on its north edge. Both
sides use credits. The control registers are reached over AXI4-Lite on the west
edge, where the clocks, resets and test pins also are. This document specifies
what is seen at these ports and registers. How the plane is built is in the
Louvar-SCH plan.

Port p uses bits [32p+31:32p] of a data bus and bit p of a control bus, and
ports are numbered from west to east on both edges. The link layers run on
``link_clk`` and the AXI master on ``axi_clk``, and ports are sampled on the
rising edge of their clock. Signals are active high except ``rst_n`` and
``rst_axi_n``.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 11 46

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
   * - ``in_valid``
     - in
     - 16
     - south
     - ``link_clk``
     - a word of port p is on ``in_data``
   * - ``in_sop``
     - in
     - 16
     - south
     - ``link_clk``
     - with word 0 of a cell
   * - ``in_eop``
     - in
     - 16
     - south
     - ``link_clk``
     - with word 15 of a cell
   * - ``in_data``
     - in
     - 512
     - south
     - ``link_clk``
     - one word per port
   * - ``in_credit``
     - out
     - 16
     - south
     - ``link_clk``
     - one credit returned per cycle high
   * - ``in_ready``
     - out
     - 16
     - south
     - ``link_clk``
     - high while the core domain is out of reset
   * - ``eg_valid``
     - out
     - 16
     - north
     - ``link_clk``
     - a word of port p is on ``eg_data``
   * - ``eg_sop``
     - out
     - 16
     - north
     - ``link_clk``
     - with word 0 of a cell
   * - ``eg_eop``
     - out
     - 16
     - north
     - ``link_clk``
     - with word 15 of a cell
   * - ``eg_data``
     - out
     - 512
     - north
     - ``link_clk``
     - one word per port
   * - ``eg_ready``
     - out
     - 16
     - north
     - ``link_clk``
     - high while the core domain is out of reset
   * - ``eg_credit``
     - in
     - 16
     - north
     - ``link_clk``
     - one credit given per cycle high
   * - ``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid``,
       ``axi_rready``
     - in
     - 1 each
     - west
     - ``axi_clk``
     - AXI4-Lite handshakes
   * - ``axi_awaddr``, ``axi_araddr``
     - in
     - 12 each
     - west
     - ``axi_clk``
     - byte address, bits [1:0] ignored
   * - ``axi_wdata``
     - in
     - 32
     - west
     - ``axi_clk``
     - write data
   * - ``axi_wstrb``
     - in
     - 4
     - west
     - ``axi_clk``
     - byte lanes written
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``,
       ``axi_rvalid``
     - out
     - 1 each
     - west
     - ``axi_clk``
     - AXI4-Lite handshakes
   * - ``axi_bresp``, ``axi_rresp``
     - out
     - 2 each
     - west
     - ``axi_clk``
     - OKAY (0) or SLVERR (2)
   * - ``axi_rdata``
     - out
     - 32
     - west
     - ``axi_clk``
     - read data
   * - ``ref_clk``
     - in
     - 1
     - west
     -
     - 100 MHz PLL reference
   * - ``link_clk``
     - out
     - 1
     - west
     -
     - ``clk_core`` forwarded, 850 MHz, for the link layers
   * - ``axi_clk``
     - out
     - 1
     - west
     -
     - ``clk_axi`` forwarded, 425 MHz, for the AXI master
   * - ``rst_n``
     - in
     - 1
     - west
     - none
     - asynchronous, low for at least four ``ref_clk`` cycles (40 ns) resets the
       whole plane
   * - ``rst_axi_n``
     - in
     - 1
     - west
     - none
     - asynchronous, low resets the AXI domain
   * - ``test_clk``
     - in
     - 1
     - west
     -
     - 100 MHz test clock
   * - ``test_mode``
     - in
     - 1
     - west
     - static
     - selects ``test_clk`` for all clocks, holds the PLL in reset, takes all
       resets from ``rst_n`` alone
   * - ``scan_en``
     - in
     - 1
     - west
     - ``test_clk``
     - shifts the scan chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - west
     - ``test_clk``
     - chain k on bit k

``eg_sop``, ``eg_eop`` and ``eg_data`` have a meaning only while ``eg_valid``
is high, and ``axi_bresp``, ``axi_rresp`` and ``axi_rdata`` only with their
valid. ``scan_out`` is tied to 0 in the RTL and is connected when the layout
stitches the chains. ``VDDA`` and ``VSSA`` are supply pins of the layout only.

Cells
=====

A cell is 16 words of 32 bits, sent word 0 first. Bits [3:0] of word 0 give the
output port. The plane does not look at any other bit and delivers all 16 words
unchanged. A testbench can carry source and sequence numbers in the rest of the
cell.

Ingress
=======

The link layer may send a cell only against a credit. After a core reset it
holds none. ``in_ready`` rises when the core reset ends, and then ``CELLS``
``in_credit`` pulses follow, one a cycle. ``in_credit`` pulses only while
``in_ready`` is high, and words that arrive while ``in_ready`` is low are
ignored. This includes a word in the cycle before ``in_ready`` rises, in which
the core reset has ended but ``in_ready`` is still low.

Each word has ``in_valid`` high, word 0 also has ``in_sop`` and word 15 also
``in_eop``. The link layer normally sends the 16 words on consecutive cycles,
but cycles with ``in_valid`` low inside a cell are allowed, and only valid
words count.

Word states
-----------

Each port is in one of three states. IDLE waits for a cell. CELL holds an open
cell, with k words stored so far, and the next word is word k. DISCARD skips
words up to the end of a bad cell. The table gives the outcome of each valid
word. A drop adds one to the port's ``DROP`` counter, and a slot that returns
to the free list returns one credit.

.. list-table::
   :header-rows: 1
   :widths: 12 22 48 18

   * - state
     - word
     - outcome
     - next state
   * - IDLE
     - ``in_sop``, slot free
     - a slot is taken and the word stored as word 0
     - CELL, k = 1
   * - IDLE
     - ``in_sop``, no slot free
     - cell dropped, no credit
     - DISCARD, or IDLE if the word has ``in_eop``
   * - IDLE
     - ``in_sop`` and ``in_eop``, slot free
     - one-word cell dropped, its slot returned
     - IDLE
   * - IDLE
     - no ``in_sop``
     - stray word, one drop, no credit
     - DISCARD, or IDLE if the word has ``in_eop``
   * - CELL
     - neither flag, k < 15
     - word k stored
     - CELL, k + 1
   * - CELL
     - ``in_eop``, k = 15
     - good cell, joins its VOQ (or is dropped at the VOQ limit, below)
     - IDLE
   * - CELL
     - ``in_eop``, k < 15
     - short cell dropped, its slot returned
     - IDLE
   * - CELL
     - no ``in_eop``, k = 15
     - long cell dropped, its slot returned
     - DISCARD
   * - CELL
     - ``in_sop``
     - open cell dropped, and its slot is taken at once by the new cell as word
       0, with one credit returned as if the slot had been freed and taken
       again
     - CELL, k = 1
   * - DISCARD
     - no ``in_sop``
     - ignored, not counted
     - DISCARD, or IDLE if the word has ``in_eop``
   * - DISCARD
     - ``in_sop``
     - as in IDLE
     - as in IDLE

A good cell for output o joins the tail of its VOQ at the end of the cycle with
word 15, if that VOQ holds fewer than ``min(VOQ_LIMIT, CELLS)`` cells not yet
granted. Otherwise it is dropped and its slot returned. With ``VOQ_LIMIT`` = 0
all good cells are dropped.

A word in CELL state with both ``in_sop`` and ``in_eop`` ends two cells at
once, the open one and a one-word cell. Both use the same slot, which returns
to the free list once, and two credits are owed. ``DROP`` counts two. Because
the port group reports one drop a cycle, the second count follows in the first
later cycle that has no drop of its own.

Examples
--------

In these examples the link layer holds a credit for each cell it starts.

* A short cell has ``in_eop`` on word 9. The port counts one drop, returns the
  slot and one credit, and is IDLE for the next word.
* A cell of 21 words has no ``in_eop`` on word 15. It is dropped there, and one
  credit returns. Words 16 to 19 are ignored, and word 20 with ``in_eop`` takes
  the port back to IDLE. The link layer spent one credit and got one back.
* Three words without ``in_sop`` arrive at an IDLE port. The first counts one
  drop and the others are ignored, and no credit returns because no slot was
  taken.
* Word 7 of a cell arrives with ``in_sop``. The open cell is counted as a drop,
  the new cell starts in the same slot and one credit returns, which pays for
  the credit the link layer spent on the open cell.
* ``VOQ_LIMIT`` is 4 and VOQ (3, 9) already holds four cells not yet granted. A
  fifth good cell for output 9 on port 3 is dropped at its word 15, counted,
  and its credit returns. When one of the four is granted, the next cell is
  accepted.
* A link layer sends a cell without a credit while all ``CELLS`` slots are
  held. The cell is dropped and no credit returns, and the link layer's count
  stays correct.

Credits
-------

Exactly one ``in_credit`` pulse is owed for each slot that returns to the free
list, by a departure or a drop, plus the ``CELLS`` pulses after each core
reset. Owed credits are counted and sent at one pulse a cycle. A credit can be
late but is not lost. When the plane is idle, the credits the link layer holds
therefore come back to ``CELLS``.

Egress
======

``eg_ready`` is high while the core domain is out of reset. The egress credit
counter of each output is zero after a core reset, adds one for each cycle with
``eg_credit`` high, and saturates at 255. ``eg_credit`` pulses while
``eg_ready`` is low are ignored, and so is a pulse in the cycle before
``eg_ready`` rises, in which the core reset has ended but ``eg_ready`` is still
low. The link layer is expected to give its free buffers as credits again after
``eg_ready`` rises.

A cell is started only while the counter is not zero, and it takes one credit
when it is started. Pulses on ``eg_credit`` from the third cycle before its
word 0 is on ``eg_data`` count after that take. The cell goes out as 16 words
on consecutive cycles with ``eg_valid`` high, ``eg_sop`` on word 0 and
``eg_eop`` on word 15. The next cell may start in the cycle after word 15. The
testbench checks only that the cells started do not outnumber the credits
given.

Order, latency and throughput
=============================

Cells of one VOQ (input i to output j) leave in the order they arrived, and the
cells of one output leave in the order in which they were granted. No cell is
lost or duplicated, except that cells held in the plane are lost in a reset of
the core domain.

Latency is counted from the cycle in which the last word of a cell is on
``in_data`` to the cycle in which its first word is on ``eg_data``. Without
contention it is at most 38 cycles for every input, output and epoch phase.

With input i sending its k-th cell to output (i + k) mod 16 at line rate on all
ports, and credits returned promptly at the egress side, the plane must deliver
at least 435.0 Gb/s. Uniform random traffic at full load is expected to deliver
about 97% of line rate (about 421 Gb/s), and falls short of it because the
scheduler's match is maximal but not maximum.

Registers
=========

The registers are 32 bits wide at 12-bit byte addresses, and address bits [1:0]
are ignored. Bits not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 13 12 13 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C53_4302
     - [31:8] 0x4C5343, [7:0] revision, 2 from release 1.3
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] SOFT_RESET, the core domain is held in reset while it is 1
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [0] PLL_READY, [1] CORE_RESET (1 while the core domain is in reset), [2]
       PLL_LOCK (synchronized)
   * - 0x010
     - ``SCHED``
     - RW
     - 0
     - [3:0] PRIORITY, [8] FIXED, which set the priority diagonal as the plan's
       Priority rotation says
   * - 0x014
     - ``IN_ENABLE``
     - RW
     - 0xFFFF
     - [15:0] input i's requests are scheduled only while bit i is 1
   * - 0x018
     - ``OUT_ENABLE``
     - RW
     - 0xFFFF
     - [15:0] output j is ready only while bit j is 1
   * - 0x020
     - ``VOQ_LIMIT``
     - RW
     - ``CELLS`` - 16
     - [6:0] cells a VOQ may hold not yet granted, values over ``CELLS`` act as
       ``CELLS``
   * - 0x024
     - ``EG_LIMIT``
     - RW
     - 16
     - [4:0] cells an egress FIFO may hold or have granted, values over 16 act
       as 16, and 0 stops the output
   * - 0x028
     - ``CELLS``
     - RO
     - ``CELLS``
     - [6:0] cells buffered per port
   * - 0x02C
     - ``DROP_SUMMARY``
     - RO
     - 0
     - [15:0] bit p is 1 while ``DROP[p]`` is not 0
   * - 0x040 + 4p
     - ``DROP[p]``
     - RO, write clears
     - 0
     - [15:0] cells dropped at ingress port p, saturating at 0xFFFF
   * - 0x080
     - ``PLL_CFG``
     - RW
     - 0x0001_1102
     - [3:0] REFDIV (2), [15:8] FBDIV (17), [17:16] BANDWIDTH (1), staged and
       applied at the next relock
   * - 0x084
     - ``PLL_CMD``
     - WO, reads 0
     -
     - [0] RELOCK, writing 1 starts a relock
   * - 0x088
     - ``PLL_STATUS``
     - RO
     -
     - [3:0] REFDIV, [15:8] FBDIV, [17:16] BANDWIDTH as applied to the PLL,
       [24] LOCK, undefined in test mode

``PLL_CFG`` and the relock toggle behind ``PLL_CMD`` are reset by ``rst_n``
only. The other RW registers reset with the AXI domain, and the ``DROP``
counters reset with the core domain. ``DROP[p]`` counts on the core clock and
misses no drop, and a write with any data and any strobes clears it. A new
register value is in use in the core at the latest two ``link_clk`` cycles
after ``axi_bvalid`` rises for its write. Until then, a sample or a cell's
admission may use either value.

``DROP_SUMMARY`` lets a driver find the ports that dropped cells in one read
and then read and clear only their counters. It is read as ``DROP[p]`` is, at
one core cycle between the read's acceptance and its response, and bit p is 1
when ``DROP[p]`` is not 0 in that cycle. Clearing ``DROP[p]`` clears bit p, and
a drop in the clear's core cycle leaves bit p at 1, as it leaves the counter at
1. A drop reaches its counter with the same delay on every port. A write to
``DROP_SUMMARY`` answers OKAY and changes nothing. The register follows the
counters through every reset, so it is 0 after ``rst_n``, a soft reset and a
relock, and keeps its value through ``rst_axi_n``.

``DROP_SUMMARY`` and revision 2 of ``ID`` are present from release 1.3 on. In
release 1.2.1 and earlier, offset 0x02C is unmapped and answers SLVERR, and
``ID`` reads 0x4C53_4301, so a driver can tell from ``ID`` whether the
register is there.

AXI4-Lite
---------

* The offsets in the table answer OKAY. A write to a read-only register is
  accepted with OKAY and changes nothing, except the clear of ``DROP``. Any
  other offset answers SLVERR, and a read of it returns 0.
* Byte lanes whose ``axi_wstrb`` bit is 0 keep their value. A write to
  ``PLL_CMD`` starts a relock only if lane 0 is written with bit 0 set.
* AW and W are accepted independently, in either order or together, and a write
  executes when both are held. No new AW or W is accepted while the previous
  write's B has not been taken.
* A read is accepted when no read response is pending.
* ``axi_bvalid`` and ``axi_rvalid`` stay high until taken.
* While the AXI domain is in reset, ``axi_awready``, ``axi_wready``,
  ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low.

For example, to run the PLL at a new setting software writes it to ``PLL_CFG``, then
write 1 to ``PLL_CMD`` and wait for its B response. The plane then relocks (see
below), and after the AXI readies rise again ``PLL_STATUS`` shows the new
setting.

Where requests meet
===================

Slots freed in one cycle
   A departure and a drop can both free a slot of one port in one cycle, and
   the free list takes both. By the word states a port drops at most one cell a
   cycle, except for ``in_sop`` with ``in_eop`` in CELL, whose second drop is
   counted later. The owed credits are added up and sent at one ``in_credit``
   pulse a cycle, and when returns coincide the pulses spread over the
   following cycles.

AXI write address and data
   AW and W may come in either order or together. The first to arrive is
   accepted and held, and the write executes when the other has been accepted.
   Its B follows, and only after B is taken are a new AW and W accepted.

A read and a write of one register
   A write executes at the ``axi_clk`` edge after the later of its AW and W
   handshakes, and a read at the edge after its AR handshake. If a read and a
   write execute at the same edge, the read goes first and returns the old
   value. The write takes effect at that edge.

A drop and the clear of its counter
   A write to ``DROP[p]`` clears it for exactly one core cycle. A drop in the
   same core cycle as the clear leaves the counter at 1, and one in an earlier
   cycle is cleared. A read returns the count at a core cycle between the
   read's acceptance and its response, and whether a drop in that window is
   included is free.

A summary read and a drop or a clear
   A read of ``DROP_SUMMARY`` takes all 16 bits in the same core cycle.
   Whether a drop, or the clear of a counter, between the read's acceptance and
   its response is seen is free, as it is for a read of ``DROP[p]``.

   The summary and ``DROP[p]`` are read in separate transactions, at different
   core cycles, and can differ. A drop between the two reads gives bit p at 0
   and ``DROP[p]`` not 0. Bit p at 1 and then ``DROP[p]`` at 0 takes a clear
   of ``DROP[p]`` or a core reset between them.

   A counted drop holds bit p at 1 until its counter is cleared or the core
   domain is reset. A driver that reads the summary, and then reads and clears
   ``DROP[p]`` for each bit that is 1, therefore finds every port that has
   dropped cells. The drops that fall after its read of ``DROP[p]`` and before
   the clear's core cycle are cleared without being read, as they are when
   ``DROP[p]`` is read and cleared without the summary.

A relock write with a response held and a read pending
   After the write to ``PLL_CMD`` executes, ``axi_awready``, ``axi_wready`` and
   ``axi_arready`` stay low. A read accepted before or with it still returns
   its data, with the value before the relock. The relock starts only when all
   accepted transactions have had their B or R handshake, however long
   ``axi_bready`` or ``axi_rready`` is held low. Exactly one relock follows
   each such write. If ``rst_axi_n`` falls before those handshakes, the write
   starts no relock. The AXI domain is then reset, and the master's next
   transactions are accepted after ``pll_ready`` rises again.

Resets
------

The effect of each reset alone on the plane's state is given in the plan's
Resets section. At the ports it is seen as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - reset
     - outputs held low
     - seen after it ends
   * - ``rst_n``
     - all ready and valid outputs, until ``pll_ready`` and each domain's reset
       release
     - ``PLL_CFG`` reads the default and the PLL runs at it, the link layer
       gets ``CELLS`` credits
   * - ``rst_axi_n``
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
       ``axi_rvalid``
     - registers at their defaults except ``PLL_CFG``, no relock, no cell lost,
       ``DROP`` counts and ``DROP_SUMMARY`` kept
   * - ``CTRL.SOFT_RESET``
     - ``in_ready``, ``in_credit``, ``eg_valid``, ``eg_ready``
     - ``DROP`` counts and ``DROP_SUMMARY`` are 0, the link layer gets
       ``CELLS`` credits
   * - relock
     - all ready and valid outputs
     - the staged setting is applied, the link layer gets ``CELLS`` credits

While ``rst_axi_n`` is low the core runs with the default settings. For
example, a ``VOQ_LIMIT`` of 4 is back at ``CELLS`` - 16, and
``CTRL.SOFT_RESET`` is cleared, which ends a soft reset in progress.

The write that sets ``CTRL.SOFT_RESET`` gets its B response as usual, because
``clk_axi`` keeps running during a soft reset.

While ``rst_n`` is low, ``link_clk`` runs at the default setting once the
PLL has locked, so that the clocked resets act. ``axi_clk`` stops low about
eight ``link_clk`` cycles after ``rst_n`` falls, because the divide-by-2 is
held in reset with the rest of the plane, and it starts again when the PLL
is ready after ``rst_n`` rises. During a relock the PLL takes the new setting
one reference cycle before its reset, so both clocks can change towards the new
frequency for up to one reference cycle before they stop low. They start again
at the new frequency once the PLL has locked. When ``rst_n`` falls while the PLL
runs at another setting, ``link_clk`` changes to the default setting at once,
without stopping. ``link_clk`` is also low before the PLL first locks. Until the PLL
has first locked and the divide-by-2 has first been reset, ``axi_clk`` holds
the power-up value of the divider, which is unknown. From then on a stopped
clock never rests high, so the first edge after a stop is always a rising one.

Release after a reset
---------------------

Each reset ends at a fixed edge, which the table gives. Edges are rising edges
of the clock named, counted from the edge at which the event in the first
column is seen (edge 0). For ``rst_n`` and a relock the count starts at the rise of
``in_ready``, because ``pll_ready`` is not seen at the ports.

.. list-table::
   :header-rows: 1
   :widths: 20 22 20 18 20

   * - counted from
     - ``in_ready`` and ``eg_ready`` rise
     - first ``in_credit``
     - first ``axi_clk`` rise
     - ``axi_awready``, ``axi_wready``, ``axi_arready`` rise
   * - ``in_ready`` rises after ``rst_n`` or a relock
     - ``link_clk`` edge 0
     - ``link_clk`` edge 1
     - ``link_clk`` edge 6
     - ``link_clk`` edge 14
   * - ``axi_bvalid`` rises for the write that clears ``CTRL.SOFT_RESET``
     - ``link_clk`` edge 5
     - ``link_clk`` edge 6
     - keeps running
     - not reset
   * - last ``axi_clk`` edge before ``rst_axi_n`` rises
     - not reset
     - not reset
     - keeps running
     - ``axi_clk`` edge 5
   * - last ``test_clk`` edge before ``rst_n`` rises in test mode
     - ``test_clk`` edge 1
     - ``test_clk`` edge 2
     - is ``test_clk``
     - ``test_clk`` edge 1

``in_ready`` and ``eg_ready`` always rise and fall on the same edge. From its
first rise after ``rst_n`` or a relock, ``axi_clk`` rises on every second
``link_clk`` edge, which puts its rising edges on the even ``link_clk`` edges
counted from the rise of ``in_ready``. ``CTRL.SOFT_RESET`` and ``rst_axi_n``
leave ``axi_clk`` running in the phase it had. The counts hold exactly in a
zero-delay simulation. In silicon the release of ``rst_axi_n`` and of
``pll_ready`` passes synchronizers, and a release close to a clock edge can
move a count by one.

After each reset, a request in the first cycle in which its ready is high
again is accepted as usual. An ``eg_credit`` pulse in the first cycle with
``eg_ready`` high is counted, and a cell may be sent on it. A link layer that
sends word 0 in the cycle after its first ``in_credit`` has the cell accepted.

Port group boundary
===================

The port group ``louvar_pg`` is hardened and placed four times. Copy ``u_pgG``
serves ports 4G to 4G+3, and within it local port q (0 to 3) uses bits
[32q+31:32q] of a data bus and bit q of a control bus.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 8 59

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - north
     - ``clk_core``
   * - ``rst``
     - in
     - 1
     - north
     - synchronous core domain reset, active high
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - north
     - scan, ``scan_out`` tied to 0 in the RTL
   * - ``in_valid``, ``in_sop``, ``in_eop``
     - in
     - 4 each
     - south
     - as at the top
   * - ``in_data``
     - in
     - 128
     - south
     - as at the top
   * - ``in_credit``, ``in_ready``
     - out
     - 4 each
     - south
     - as at the top
   * - ``req_vector``
     - out
     - 64
     - north
     - bit 16q+o is set while VOQ (q, o) holds a cell not yet granted
   * - ``gnt_valid``
     - in
     - 4
     - north
     - one-cycle grant to local port q, at most one per epoch
   * - ``gnt_port``
     - in
     - 16
     - north
     - bits [4q+3:4q] give the output granted to local port q
   * - ``dep_valid``
     - out
     - 4
     - north
     - high with each of the 16 words of a departing cell
   * - ``dep_data``
     - out
     - 128
     - north
     - departing words
   * - ``cfg_voq_limit``
     - in
     - 7
     - north
     - ``VOQ_LIMIT``
   * - ``evt_drop``
     - out
     - 4
     - north
     - one-cycle pulse per dropped cell

Outputs are driven straight from flops, and inputs other than ``clk``, ``rst``
and ``scan_en`` go into a flop first.

If ``gnt_valid[q]`` is high on the pins in cycle t, word w of the head cell of
the granted VOQ is on ``dep_data[32q+31:32q]`` with ``dep_valid[q]`` high in
cycle t + 4 + w, for w = 0 to 15. Row r of that cell is read from the SRAM at
the end of cycle t + 1 + 4r, and the request bit of the granted VOQ shows the
grant on the pins in cycle t + 3 at the latest. The slot returns to the free
list after the read of row 3.

Inside the port group, words 4r to 4r+3 of a cell form row r of SRAM address 4
x slot + r, with word 4r in bits [31:0] and word 4r+3 in bits [127:96].

Memories
========

Each port's SRAM (``fakeram_256x128``) and each output's register file
(``fakeregfile_128x64``) take their enables, addresses and write data on the
rising edge of ``clk_core``, the edge at which the flops that drive them
switch. Their inputs therefore change only at a rising edge and hold still
until the next. The SRAM's read data is valid in the cycle after a read only,
and the register file holds its read data until its next read. Simulation
models of both check these rules in every run.
