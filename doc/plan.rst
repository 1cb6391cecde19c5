===============
Louvar-SCH plan
===============

Louvar-SCH is one plane of a fabric element. It is a 16-port cell switch with
virtual output queues (VOQs) at its inputs, a wavefront scheduler, a 16x16
crossbar and a small FIFO at each output, and it contains the PLL that clocks
it. A cell is 64 bytes, and each port moves one 32-bit word a cycle at 850 MHz.
A port thus carries 27.2 Gb/s and the plane 435.2 Gb/s. The fabric element
holds 16 such planes. Ingress link layers sit to the south of the plane and
egress link layers to the north, and both are clocked from our PLL.

A cell takes 16 cycles on a port, and this cell time is the switch's epoch. In
each epoch the scheduler picks one maximal match between the inputs that hold
cells and the outputs that can take them, and each matched input sends one cell
through the crossbar in the next epoch. The epoch, the allocator and its
diagonal evaluation follow "A 50-Gb/s IP Router", section IV-B, The Allocator.
Per-input VOQs are there to avoid head-of-line blocking, as described in "On
the design of IP routers Part 1: Router architectures", section 4.4, Space
division switch fabric.

The design is built in ASAP7 in two levels. The port group ``louvar_pg`` is a
hardened partition placed four times (``u_pg0`` to ``u_pg3``), and each copy
serves four neighbouring ports (``u_pgG`` has ports 4G to 4G+3). The top
``louvar_sch`` holds the scheduler, the crossbar, the 16 egress units, the
AXI4-Lite registers, the clock and reset control and the PLL (``u_pll``). The
ports and registers are specified in the "Louvar-SCH interface", and the notes for chip integration are in "Louvar-SCH integration".

Data flow
=========

A cell arrives on one ingress port as 16 words, and word 0 names its output.
The ingress unit of that port takes a free slot of its SRAM when word 0
arrives, packs four words at a time into one 128-bit row and writes the four
rows of the slot. When word 15 has arrived the slot joins the tail of the VOQ
for its output. Each port keeps 16 VOQs as linked lists of slots, with the next
pointers, heads, tails, free list and counts in flip-flops.

Each port raises one request bit per VOQ that holds a cell not yet granted,
which gives the scheduler 256 request bits. At the start of each epoch it
samples them, together with one ready bit per output, and computes the match. A
grant goes back to the port group, which reads the head cell of the granted VOQ
out of the SRAM and streams it to the crossbar at one word a cycle. The
crossbar routes each input to the output it was matched to, and the egress unit
of that output writes the cell into its FIFO and sends it north when the egress
link layer has given it a credit.

Flow control is by credits at both ends. An ingress link layer may send a cell
only against a credit, and we return a credit each time a slot of its SRAM is
freed. At the egress side the link layer returns a credit for each buffer it
frees, and a cell is sent only against such a credit.

Epoch and pipeline
==================

A 4-bit phase counter runs freely from the end of the core reset. Phase 0 is
the sample edge of the scheduler. Everything else in the plane either runs at a
fixed offset from the sample or is paced by words as they come.

Latency is counted at the pins, as the interface specification defines it. We
call the clock edge that ends cycle n edge n, and the last ingress word, which
is on ``in_data`` in cycle 0, is captured at edge 0. The worst case is a cell
whose request reaches the top just after a sample and then waits almost a whole
epoch.

.. list-table:: Latency without contention, worst epoch phase
   :header-rows: 1
   :widths: 70 15

   * - step
     - edge
   * - last word in the ingress input register
     - 0
   * - slot joins its VOQ, request register at the port group's edge
     - 1
   * - request register at the top
     - 2
   * - next sample (any edge from 3 to 18)
     - 18
   * - wavefront at phases 1 to 3, grant register at phase 4
     - 22
   * - grant in the port group's input register
     - 23
   * - head lookup and SRAM read at 24, read data at 25, port group output register
     - 26
   * - crossbar input register
     - 27
   * - crossbar select register (sample + 10)
     - 28
   * - crossbar output register beside the egress FIFO
     - 29
   * - egress low-word register
     - 30
   * - FIFO write of row 0
     - 31
   * - FIFO read of row 0, cell started against a credit
     - 32
   * - egress output register holds word 0
     - 33

Word 0 is on ``eg_data`` in cycle 34, which makes the worst-case latency 34
cycles against the limit of 38. The crossbar has three register stages rather
than the two first planned, because the first routed top missed setup by 147 ps
on the single stage across up to 500 um of crossbar. The egress saves the
cycle back, because it sends the odd word straight from the register file's
output, which holds between reads. Four cycles remain spare. If placement needs
more, a bypass of the register file while its FIFO is empty saves three
cycles. The testbench's latency run measures 34 cycles over every input,
output and epoch phase.

The grant loop must close inside one epoch, so that a VOQ granted in one epoch
does not ask again in the next with a request that was already served. From the
sample it takes four cycles of wavefront, one cycle to reach the port group,
one to decrement the VOQ's count and two to bring the new request bit back to
the top's request register. That is 8 of the 16 cycles.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 8 25 30 15

   * - macro (wrapper)
     - count
     - where
     - contents
     - accesses per epoch
   * - ``fakeram_256x128`` (``sram_256x128``)
     - 16
     - four in each port group
     - 64 cells of four 128-bit rows, one port
     - 4 writes, 4 reads
   * - ``fakeregfile_128x64`` (``regfile_128x64``)
     - 16
     - top, one per output
     - 16 cells of eight 64-bit rows, FIFO
     - 8 writes, 8 reads

Both macros are reached only through their wrappers, and we simulate them with
behavioural models of our own because the kit's models are missing or wrong.
Their timing views are typical only. They carry a 10% derate, and any figure
that rests on them is an estimate.

The SRAM has a single port, and reads and writes share its cycles. The
departure unit reads the four rows of a granted cell four cycles apart, at
fixed offsets from the grant, and the next cell's reads start 16 cycles after
the first. Reads thus never fall on adjacent cycles. Ingress writes are at
least four cycles apart because a row takes four words. A read has priority,
and a row that is ready in a read cycle waits one cycle in a row buffer. The
following cycle cannot be a read, and the next row is not ready for another
three cycles, which is why one row buffer is enough.

The register file has one write port and one read port. A row holds two words,
and a cell at line rate writes one row in two cycles and is read out at the
same rate. A cell is read only after its first row has been written, and as
reading cannot overtake writing, the FIFO does not underrun inside a cell.

Scheduler
=========

The scheduler is a 16x16 wrapped wavefront allocator. Request (i, j) of input i
for output j lies on diagonal (i + j) mod 16. No two requests of one diagonal
share an input or an output, which lets a whole diagonal be decided at once.
The diagonals are taken in the order P, P+1, ..., P+15 (mod 16), where P is the
priority diagonal of the epoch. Request (i, j) is granted if it is set, output
j is ready, and neither input i nor output j was granted on an earlier
diagonal. We evaluate four diagonals a cycle and register the grants four
cycles after the sample.

The requests are the top's registered copies of ``req_vector``, masked by
``IN_ENABLE``. An output is ready while the cells in its FIFO plus the cells
granted to it but not yet written number fewer than ``min(EG_LIMIT, 16)``,
masked by ``OUT_ENABLE``. A FIFO slot is released when the last word of its
cell has been read out of the register file.

A wavefront gives a maximal match but not a maximum one. With requests (0, 0),
(0, 1) and (1, 1) and the priority on diagonal 1, it grants (0, 1) first and
then can grant neither of the others, where two grants were possible. Under
uniform random traffic at full load the plane therefore stays a little below
line rate (see Sizes and margins), while a pattern that keeps all VOQs busy
reaches full line rate.

Priority rotation
-----------------

The priority diagonal moves by one each epoch and takes a new pseudo-random
offset after each 16 epochs. Let e count epochs from the end of the core reset,
and let L be a 16-bit LFSR that is loaded with 0xACE1 at the core reset and
shifted once at the end of each epoch in which e mod 16 is 15. A shift moves L
right by one bit and puts L[0] ^ L[2] ^ L[3] ^ L[5] into L[15], which is the
Fibonacci form of x^16 + x^14 + x^13 + x^11 + 1 with a period of 65,535. The
priority diagonal is then as follows:

* with ``SCHED.FIXED`` = 0, P = (``SCHED.PRIORITY`` + e + L[3:0]) mod 16, and
* with ``SCHED.FIXED`` = 1, P = ``SCHED.PRIORITY``.

We add the offset because plain rotation can lock to an output that is ready
only in one epoch of d. When all inputs want output 0, the input on the
priority diagonal wins. With P = e + c the winner is then always one of 16/d
inputs, and the others starve. At a drain of one cell in two epochs half of the
inputs starve, and at one in 16 all but one do. The offset moves the phase of
that lock-step after each 16 epochs. The model's figures for this case are in
Sizes and margins.

Crossbar
========

The crossbar carries 32 bits per port. Each port's word stream is registered at
the top's edge above its port group, goes through a 16:1 select per output into
a select register, and is registered once more beside that output's egress
FIFO. Placement puts the select register where the inputs of its output
converge, so neither wire segment is longer than about 300 um of the up to
500 um east-west span.

All paths from a port group's departure register to an egress FIFO have the
same number of register stages. Each output's select switches when word 0 of
the new epoch's cell reaches it, which is at sample + 10 for word 0 in the
crossbar select register. Two cells granted to one output in consecutive epochs
from different inputs then neither overlap nor leave a gap. If placement forces
an extra stage into one path, all paths get it and the select moves with it.

Egress
======

Each output has an egress unit with one register file. It pairs words 2m and
2m+1 of a cell into row m of the cell's FIFO slot and keeps the 16 slots in
FIFO order. A cell is started when its first row is in the FIFO and the egress
credit counter is not zero, and it then goes out as 16 words on consecutive
cycles. The FIFO fills at the same rate as it drains, and a started cell does
not stall. The credit counter and its reset behaviour are specified in the
"Louvar-SCH interface".

Cells of one VOQ leave in the order they arrived, because a VOQ is a FIFO and
the port group departs one cell per grant. Cells of one output leave in the
order in which they were granted.

Credits
=======

Each port has ``CELLS`` slots, and the ingress link layer holds one credit for
each slot it may fill. The rules for returning credits are in the interface
specification. In the design they come down to a free list that takes two
returns a cycle (a departure and a drop) and a pending-credit counter that
sends at most one ``in_credit`` pulse a cycle.

At line rate without contention a cell holds its slot for about 52 cycles, from
word 0 to the read of its last row. Four slots therefore keep a port at full
rate, and the rest absorb contention. The default VOQ limit of ``CELLS`` - 16
keeps 16 slots of each port free for the other outputs when one output stops
taking cells.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - clock
     - source
     - period
     - sinks
   * - ``clk_core``
     - ``u_pll/clk_out`` through the test clock mux
     - 1,176 ps
     - port group flops and SRAMs, top flops and register files
   * - ``clk_axi``
     - divide-by-2 flop on ``clk_core`` after its mux, then a test clock mux
     - 2,352 ps
     - AXI4-Lite slave and registers
   * - ``clk_ref``
     - ``ref_clk`` through a test clock mux
     - 10 ns
     - PLL sequencer
   * - ``clk_test``
     - ``test_clk``
     - 10 ns
     - scanned flops in shift mode

``clk_axi`` is derived from ``clk_core``. The two are related, and paths
between them are timed like any other path. ``clk_ref`` is asynchronous to
both, and each signal that crosses from it passes a two-flop synchronizer
(``sync_bit``). ``link_clk`` and ``axi_clk`` are ``clk_core`` and ``clk_axi``
forwarded to the west edge, so that the link layers and the AXI master are
clocked from the same roots as our registers.

Resets
======

Each clock domain has a reset synchronizer (``reset_sync``) that asserts
asynchronously and releases on the domain's clock. Two more ordinary flops on
the same clock follow it, and all synchronous resets of the domain come from
the last of them. With the extra stages the logic sees an asynchronous
assertion on a clock edge, and no D input changes inside its setup window when
a reset arrives in the middle of traffic. The synchronizer flops are not
scanned. Apart from the synchronizers, the sequencer's PLL-driving flops,
``PLL_CFG`` and the relock toggle, all other flops have a synchronous reset or
none, because ASAP7 has no scan flop with an asynchronous reset.

.. list-table:: Reset sources
   :header-rows: 1
   :widths: 25 75

   * - domain
     - asserted by
   * - core (``clk_core``)
     - ``rst_n`` low, ``pll_ready`` low, ``CTRL.SOFT_RESET`` = 1
   * - AXI (``clk_axi``)
     - ``rst_n`` low, ``pll_ready`` low, ``rst_axi_n`` low
   * - divider flop
     - ``rst_n`` low, ``pll_ready`` low
   * - reference (sequencer)
     - ``rst_n`` low
   * - ``PLL_CFG`` and the relock toggle
     - ``rst_n`` low, asynchronously

The divider has a synchronizer of its own and does not take the soft reset. If
it did, setting ``CTRL.SOFT_RESET`` would stop ``clk_axi`` before the write
response, and the bit could not be cleared again. ``pll_ready`` only asserts
the other domains' resets, and their release is synchronized in each domain.

While a domain is in reset its ready and valid outputs are low, and no port
accepts a transfer while the logic behind it is in reset.

.. list-table:: What a reset of one domain alone does
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n``
     - Resets everything, ``PLL_CFG`` and the toggle included. The PLL runs at
       the default setting while ``rst_n`` is low and is relocked at the
       default setting after it rises. Cells held are lost, and all ready
       outputs stay low until ``pll_ready`` has risen and each domain's reset
       has been released.
   * - ``rst_axi_n``
     - Returns the AXI slave and its registers to their defaults, except
       ``PLL_CFG`` and the toggle. Traffic continues and no cell is lost, and
       the core sees the default settings while the reset lasts. The AXI ready
       outputs are low.
   * - ``CTRL.SOFT_RESET``
     - Resets the core domain (port groups, scheduler, crossbar, egress and
       drop counters) while the bit is 1. Cells held are lost, ``in_ready`` and
       ``eg_ready`` are low, and ``clk_axi`` keeps running. After the bit is
       cleared ``in_ready`` rises and ``CELLS`` credits follow.
   * - relock
     - ``pll_ready`` falls and the core and AXI domains are reset, except
       ``PLL_CFG`` and the toggle. The clocks stop while the PLL is in reset,
       and cells held are lost.

PLL
===

The PLL comes from the analog team as a black box of 50 x 40 um. Its pins
``ref_clk``, ``reset``, ``refdiv[3:0]``, ``fbdiv[7:0]``, ``bandwidth[1:0]``,
``lock`` and ``clk_out`` are on its east side, and ``VDDA`` and ``VSSA`` on its
west side. The default setting (REFDIV 2, FBDIV 17, BANDWIDTH 1) gives 850 MHz
from the 100 MHz reference. Its control inputs must be static while it is in
reset, and ``lock`` is asynchronous. We write its stub, simulation model, LEF
and Liberty ourselves. The Liberty has no arcs from the control inputs, since
they are static, and the LEF obstructs M1 to M7 over the whole macro.

Sequencer
---------

The sequencer runs on ``clk_ref``. Its flops that drive the PLL's ``reset`` and
control pins are cleared asynchronously by ``rst_n`` to reset = 0 and the
default setting, and they are not scanned. While ``rst_n`` is low the PLL
therefore keeps running at the default setting, and the clocked resets in the
plane can act. After ``rst_n`` rises, and after each relock command, the
sequencer steps through the following:

#. Drop ``pll_ready``.
#. Wait four reference cycles, so that the synchronous resets act while
   ``clk_core`` still runs.
#. Load the PLL controls from the staged configuration.
#. One reference cycle later, assert the PLL's ``reset`` and hold it for 16
   reference cycles with the controls unchanged.
#. Release ``reset`` and wait for ``lock`` through a two-flop synchronizer.
#. Wait four more reference cycles and raise ``pll_ready``.

A domain's reset reaches its logic two edges after the synchronizer asserts and
acts on the third, which is 3.5 ns in the core domain and 7.1 ns in the AXI
domain, well inside the 40 ns wait of step 2. From ``rst_n`` rising to
``pll_ready`` takes 27 reference cycles plus the PLL's lock time.

Relock
------

A relock applies the configuration staged in ``PLL_CFG``. ``PLL_CFG`` and the
relock toggle are ``clk_axi`` flops that only ``rst_n`` clears
(asynchronously), and they are not scanned. A setting at which the PLL never
locks can thus always be cleared by ``rst_n``, and neither ``rst_axi_n`` nor
the relock's reset of the AXI domain can start a second relock. The toggle
crosses to ``clk_ref`` through a two-flop synchronizer, and the sequencer
compares it with a copy of its last value that ``rst_n`` also clears.

Because the relock resets the AXI domain, the slave must first finish what it
has accepted. After the relock write executes, the slave holds ``axi_awready``,
``axi_wready`` and ``axi_arready`` low and flips the toggle only when all
accepted transactions have had their B or R handshake. The AXI domain then goes
into reset when ``pll_ready`` falls.

Modes and test
==============

The timing modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and
``shift`` (``test_mode`` = 1, ``scan_en`` = 1). In test mode ``test_clk``
replaces ``clk_core``, ``clk_axi`` and ``clk_ref`` at their muxes.

The plane has eight scan chains, which enter and leave on the west edge. Chain
k passes through chain k of ``u_pg0`` to ``u_pg3`` in turn and then through a
share of the top's flops, and the chains are balanced within 10%. The scan
ports are in the RTL of both levels with ``scan_out`` tied to 0, and the layout
replaces the flops and stitches the chains by location. The synchronizer flops,
the sequencer's PLL-driving flops, ``PLL_CFG`` and the relock toggle stay off
the chains, and no chain ends on a synchronizer's first stage.

Two rules keep test mode sound. In test mode the PLL is held in reset with its
controls unchanged, and shifting does not toggle its pins. In test mode, too,
the reset of each domain is ``rst_n`` alone, taken past the synchronizers, with
``pll_ready``, ``CTRL.SOFT_RESET`` and ``rst_axi_n`` ignored. Scan capture then
sees the logic rather than reset values.

Floorplan
=========

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - region
     - size
     - contents
   * - die
     - 576 x 230 um
     - long side east-west, fixed at RTL freeze (132,480 um2)
   * - west column
     - 80 x 230 um
     - PLL and its halo, registers, sequencer, clock root, west pins
   * - port groups
     - four of 115 x 146.88 um
     - a row along the south edge, channels of 12 um at most
   * - top band
     - 496 x 77 um
     - crossbar, scheduler at the centre, register files on the north edge

The die is 80 + 4 x 115 + 3 x 12 = 576 um wide. Its height is the port groups'
160 um and the top band's 65 um with a 5 um channel between them, 230 um in
all, which gives the required 2.5:1. The port groups were built 146.88 um tall (see the
sizes below), which leaves the top band 77 um above them. Each port group stands below the egress
ports of the same numbers, and a port's ingress and egress pins are roughly in
one column.

The PLL is placed within 20 um of the west edge, at the height of the top band
where the clock trunk starts. A placement blockage keeps cells 10 um away from
it on all sides, and only the PLL's nets cross that halo to reach its east
pins. The AXI, clock, reset and test pins stand on the west edge north and
south of the PLL, with ``VDDA`` and ``VSSA`` beside it.

Inside a port group the four SRAMs stand in the middle in two pairs. In each
pair the west SRAM is in R180 and the east one in MX, with their pin edges
facing a logic column between them. In these orientations ``wd_in`` lies on the
south half of the pin edge, towards the ingress logic, and ``rd_out`` on the
north half, towards the departure logic. The ingress pins are on the south edge
and all other pins on the north edge, in port order.

In the top band each output's select sits under that output's register file,
the scheduler sits at the centre, and the 16 register files stand along the
north edge in port order. Signals use M1 to M6 inside the port groups and up to
M7 at the top, and no top-level signal crosses a port group. M8 and M9 carry
power.

Clock tree
==========

Insertion delay is measured from ``u_pll/clk_out`` to all flop and macro clock
pins of both levels. We budget 290 ps from the PLL to the port groups' clock
pins and 270 ps inside a port group, 560 ps in all against the limit of 595 ps
for ``clk_core`` and 714 ps for ``clk_axi``. The divider and its mux may take
the remaining 154 ps of the ``clk_axi`` budget. Skew over all sinks of both
levels must stay within 100 ps.

Because M7 runs vertically in this kit, the trunk runs east along the top band
on M6 with a non-default rule and LVT or SLVT buffers at both levels. An RVT
trunk of 470 um would take about 330 ps at SS, more than its whole share. The
egress row is fed from the middle of the trunk, and the top's sinks are
balanced to the port groups' flops.

The registers on each interface's port paths (each port group's south and north
edges, the egress row and the AXI registers) are held within 25 ps of their
mean at SS and FF, which leaves room inside the sign-off port-skew bar. The
divider flop generates a clock and is left out of the skew group, with that
reason given where the skew script measures.

Power
=====

Static IR drop is limited to 3% per core rail, which is 18.9 mV at 0.63 V. A
partition's drop adds to the top's, and we share the limit as 0.5% (3.15 mV)
inside a port group and 2.5% (15.75 mV) at the top. A port group is about 1.4
W/mm2 and small, while the top carries the register-file row at about 7 W/mm2.

.. list-table:: Macro power used for IR analysis
   :header-rows: 1

   * - macro
     - each
     - total
   * - ``fakeram_256x128``
     - 3 mW
     - 48 mW
   * - ``fakeregfile_128x64``
     - 2 mW
     - 32 mW
   * - ``louvar_pll``
     - 8 mW
     - 8 mW

The port groups have M1 and M2 rails and M5 and M6 straps, with their supply
pins on M6. The top adds M7 links and an M8 and M9 mesh, fed at source points
that model the package bumps along the straps under each bump pad. The logic's
power comes from the activity of the testbench's workload run.

``VDDA`` and ``VSSA`` run from their west-edge pins on separate M8 and M9
straps to the PLL's west pins. They are never joined to the core grid, which
stops short of the PLL. The PLL draws about 12.7 mA, and the ``VDDA`` path from
its pin to the PLL must therefore stay below about 1 ohm to hold the limit of
2% (12.6 mV). A script of ours checks that figure on the sign-off drop report.

Timing
======

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
derates, and with 10% on the macros that have typical views only. The
uncertainty is 35 ps for setup, PLL jitter included, and 10 ps for hold. SLVT
cells may be at most 35% of all cells.

Port budgets count from the mean clock arrival at the registers. The table
gives the outside delay that the link layers and the AXI master use, and what
is left inside once that delay and the 35 ps of uncertainty are taken from the
period.

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 40 12 16 16

   * - ports
     - clock
     - outside
     - left inside
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data``
     - core
     - 470 ps
     - 671 ps
   * - ``in_credit``, ``in_ready``
     - core
     - 470 ps
     - 671 ps
   * - ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data``, ``eg_ready``
     - core
     - 590 ps
     - 551 ps
   * - ``eg_credit``
     - core
     - 530 ps
     - 611 ps
   * - ``axi_*``
     - AXI
     - 1,000 ps
     - 1,317 ps
   * - scan ports in shift mode
     - test
     - 30% of the period
     -

The asynchronous inputs (``rst_n``, ``rst_axi_n`` and the PLL's ``lock``) and
the crossings from ``clk_ref`` keep a bounded delay, and each timing exception
carries its reason in the constraints. There are no blanket false paths.

The known long paths are the crossbar's east-west wires, the wavefront's
diagonal chain, the next-pointer reads of the queues and the grant's way back
from the centre to the outer port groups. A repeated M6 wire at SS costs about
0.7 ps per um. A crossbar wire of 500 um thus takes about 350 ps and the 16:1
select about 150 ps, which leaves room in a 1,141 ps cycle without another
stage.

Partition budgets
=================

This is a first derivation, which the partition's constraints refine once the
top's placement gives real wire lengths. The top's sinks are balanced to the
port groups' flops, and a budget at a port group's pin is the top's part of the
path. We take 0.7 ps per um for repeated top wires and about 60 ps for a top
flop's clock to output, round the sum up to leave room for the top's repeaters
and setup, and leave the rest of the 1,141 ps to the port group.

.. list-table::
   :header-rows: 1
   :widths: 28 8 34 12 12

   * - port group ports
     - dir
     - other end
     - wire
     - outside
   * - ``in_valid``, ``in_sop``, ``in_eop``, ``in_data``
     - in
     - die pins just south of the port group
     - 10 um
     - 490 ps
   * - ``in_credit``, ``in_ready``
     - out
     - die pins just south of the port group
     - 10 um
     - 490 ps
   * - ``gnt_valid``, ``gnt_port``
     - in
     - grant registers at the centre
     - 300 um
     - 300 ps
   * - ``req_vector``
     - out
     - request registers at the centre
     - 300 um
     - 300 ps
   * - ``dep_valid``, ``dep_data``
     - out
     - crossbar input registers above the port group
     - 100 um
     - 200 ps
   * - ``evt_drop``
     - out
     - drop counters in the west column
     - 500 um
     - 400 ps
   * - ``cfg_voq_limit``
     - in
     - ``VOQ_LIMIT`` register (``clk_axi``) in the west column
     - 500 um
     - 450 ps
   * - ``rst``
     - in
     - last core reset flop in the west column
     - 500 um
     - 450 ps

The ingress budgets add 20 ps of wire and buffer to the top's 470 ps. Port
group inputs go into a flop first and outputs come from a flop, except ``clk``,
``rst`` and ``scan_en``. Even the 450 ps inputs thus leave about 690 ps for the
wire inside the port group. ``rst`` fans out through a buffer tree inside the
port group in that time. In shift mode the scan ports take 30% of the test
period, as at the top.

Sizes and margins
=================

Buffers
-------

A port buffers ``CELLS`` cells, planned 64 and accepted from 48 to 64, and the
design is built with 48 (see Area and utilization). 64 cells of 64 bytes would be
exactly 256 rows of 128 bits, one ``fakeram_256x128`` per port, and at 48 cells
the same SRAM is used with 192 rows. The default VOQ limit is then 32. An egress FIFO holds 16
cells, which is 128 rows of 64 bits in one ``fakeregfile_128x64``.

Area and utilization
--------------------

.. list-table:: Cell estimates, as placed
   :header-rows: 1

   * - level
     - cells
     - macros
   * - ``louvar_pg``, each
     - 25,000
     - 4 SRAMs
   * - ``louvar_sch`` alone
     - 18,000
     - 16 register files, PLL
   * - plane
     - 118,000
     - 32 and the PLL

A port holds about 1,500 flops (next pointers 384, heads and tails 192, counts
112, free list, row assembly and buffer about 350, departure about 300 and the
rest in control). With their muxes and counters that makes about 6,000 cells a
port, or 25,000 for a port group. The top's cells are mostly the crossbar
(1,024 flops and 512 16:1 selects), the egress units and the scheduler's 256
request bits.

The counts are as placed and include hold buffers at about 4,500 macro inputs,
the clock trees and scan, and synthesis will report fewer. We count cells at
the first synthesis and again at the first placement of both levels, and
``CELLS`` is then set to bring the placed total nearest 118,000. At 64 the first
placement gave 24,309 cells in a partition and 32,162 at the top, 129,398 in
all. Synthesis of the partition at 48 took 2,780 cells off each copy, so
``CELLS`` is 48, and the first placement then gave 21,434 and 33,249 cells,
118,985 in all. The final layouts hold 24,827 and 43,515 cells (142,823), the
rest being clock trees and hold buffers, most of them at the 32 memories' inputs.
The run record "Cell count and CELLS" gives the counts.

One SRAM is 16.72 x 84.0 um (1,404 um2), and the four of a port group take
5,618 um2. At an average of about 0.17 um2 a placed cell (a quarter of them
scan flops of 0.36 um2), 25,000 cells take about 4,250 um2. At 54% utilization
the port group needs 18,270 um2, and 115 x 160 um gives 18,400 um2 (53.6%). The
cells came out smaller than this estimate, and the port group was built at 115 x 146.88 um
(16,891 um2), where the first placement filled 54.6% of its core. The outline was fixed there
at RTL freeze: the die is 576 x 230 um (132,480 um2) and each port group 115 x 146.88 um. The
top's 18,000 cells and the register files (16 x 281 um2) fill about 16% of the
west column and top band, which are set by the port groups and the routing of
the 1,024 crossbar bits.

Pins
----

The south and north edges carry 592 signal pins each, over the 460 um of the
four port groups, a pitch of 0.78 um. The west edge carries 130 signal pins and
the PLL supply on about 170 um beside the PLL and its halo. A port group has
148 pins on its south edge and 246 on its north edge.

Throughput and fairness
-----------------------

The Python reference model (``model/louvar_model.py``) steps the plane one
epoch at a time with the exact wavefront, priority rotation and LFSR, VOQs with
their limit, ingress credits, output readiness and egress FIFOs drained by
downstream credits. ``make model`` runs its checks, and
``python3 model/louvar_model.py --report`` prints these figures:

.. list-table::
   :header-rows: 1

   * - traffic
     - plane throughput
   * - input i sends its k-th cell to output (i + k) mod 16
     - 435.20 Gb/s (100%)
   * - uniform random outputs at full load
     - 421.09 Gb/s (96.8%)

With all 16 inputs sending to output 0 and output 0 drained at a fixed fraction
of line rate, the model counts grants per input over 8,192 epochs. Without the
LFSR offset, inputs starve as described under Priority rotation.

.. list-table:: Grants per input, all inputs to output 0
   :header-rows: 1

   * - drain
     - fair share
     - least, with offset
     - most, with offset
     - starved without offset
   * - 1/2
     - 256
     - 245
     - 267
     - 8
   * - 1/4
     - 128
     - 119
     - 141
     - 12
   * - 1/8
     - 64
     - 55
     - 71
     - 14
   * - 1/16
     - 32
     - 23
     - 43
     - 15

Estimates
=========

The following figures are estimates until placement and sign-off replace them:
the cell counts and areas, the wire delays in the partition budgets, the IR
split, and the timing figures at the macros, whose views are typical only. The
model's throughput assumes ideal link layers and counts whole epochs. The
testbench's measured figures are the ones that count. Results of each run are
in ``runs/`` and the README.
