===============
Louvar-SCH plan
===============

Louvar-SCH is one plane of a fabric element. It is a 16-port cell switch with
virtual output queues (VOQs) at its inputs, a wavefront scheduler, a 16x16
crossbar and a small FIFO at each output, and it contains the PLL that clocks
it. A cell is 64 bytes, and each port moves one 32-bit word a cycle at 850 MHz.
A port thus carries 27.2 Gb/s and the plane 435.2 Gb/s. The fabric element
holds 16 such planes. Ingress link layers sit to the south of the plane and
egress link layers to the north, and both are clocked from the block's own PLL.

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
ports and registers are specified in the "Louvar-SCH interface", and the notes
for chip integration are in "Louvar-SCH integration".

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
only against a credit, and the port group returns a credit each time a slot of its SRAM is
freed. At the egress side the link layer returns a credit for each buffer it
frees, and a cell is sent only against such a credit.

Epoch and pipeline
==================

A 4-bit phase counter runs freely from the end of the core reset. Phase 0 is
the sample edge of the scheduler. Everything else in the plane either runs at a
fixed offset from the sample or is paced by words as they come.

Latency is counted at the pins, as the interface specification defines it. The
clock edge that ends cycle n is edge n, and the last ingress word, which
is on ``in_data`` in cycle 0, is captured at edge 0. The worst case is a cell
whose request reaches the top just after a sample and then waits almost a whole
epoch.

.. table:: Latency without contention, worst epoch phase

   ============================================================================  ====
   step                                                                          edge
   ============================================================================  ====
   last word in the ingress input register                                       0
   slot joins its VOQ, request register at the port group's edge                 1
   request register at the top                                                   2
   next sample (any edge from 3 to 18)                                           18
   wavefront at phases 1 to 3, grant register at phase 4                         22
   grant in the port group's input register                                      23
   head lookup and SRAM read at 24, read data at 25, port group output register  26
   crossbar input register                                                       27
   crossbar select register (sample + 10)                                        28
   crossbar output register beside the egress FIFO                               29
   egress low-word register                                                      30
   FIFO write of row 0                                                           31
   FIFO read of row 0, cell started against a credit                             32
   egress output register holds word 0                                           33
   ============================================================================  ====

Word 0 is on ``eg_data`` in cycle 34, which makes the worst-case latency 34
cycles against the limit of 38. The crossbar takes three register stages (see
Crossbar), and the egress saves a cycle because it sends the odd word straight
from the register file's output, which holds between reads. Four cycles remain
spare. If a later change needs more, a bypass of the register file while its
FIFO is empty saves three cycles. The testbench's latency run measures 34
cycles over every input, output and epoch phase.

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

Both macros are reached only through their wrappers, and they are simulated with
the project's own behavioural models because the kit's models are missing or wrong.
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
diagonal. Four diagonals are evaluated a cycle and the grants registered four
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
offset after each 16 epochs. The scheduler samples at the ``link_clk`` edge at
which ``in_ready`` rises, which is epoch 0, and at every 16th edge after it. Let
e count epochs from there, and let L be a 16-bit LFSR that is loaded with 0xACE1 at the core reset and
shifted once at the end of each epoch in which e mod 16 is 15. A shift moves L
right by one bit and puts L[0] ^ L[2] ^ L[3] ^ L[5] into L[15], which is the
Fibonacci form of x^16 + x^14 + x^13 + x^11 + 1 with a period of 65,535. The
priority diagonal is then as follows:

* with ``SCHED.FIXED`` = 0, P = (``SCHED.PRIORITY`` + e + L[3:0]) mod 16, and
* with ``SCHED.FIXED`` = 1, P = ``SCHED.PRIORITY``.

The offset is added because plain rotation can lock to an output that is ready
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
FIFO. The select register lets placement put the select where the inputs of
its output converge, so that no wire segment crosses the whole band. A repeated
M6 wire at SS costs about 0.7 ps per um, so a single stage over up to 500 um
(about 350 ps) and a 16:1 select (about 150 ps) looked as if they would fit the
1,141 ps left after uncertainty. They did not: with two stages the first routed
top missed setup by 147 ps on those paths (run top-05), and the select register
went in on every path alike (review row L1).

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
clocked from the same roots as the block's registers.

Resets
======

Each clock domain has a reset synchronizer (``reset_sync``) that asserts
asynchronously and releases on the domain's clock. Two more ordinary flops on
the same clock follow it, and all synchronous resets of the domain come from
the last of them. With the extra stages the logic sees an asynchronous
assertion on a clock edge, and no D input changes inside its setup window when
a reset arrives in the middle of traffic. The synchronizer flops are not
scanned. Apart from the synchronizers, the sequencer's PLL-driving flops,
``PLL_CFG``, the relock toggle and ``CTRL.SOFT_RESET``, all other flops have a
synchronous reset or none, because ASAP7 has no scan flop with an asynchronous reset.

.. table:: Reset sources

   =================================  =========================================================
   domain                             asserted by
   =================================  =========================================================
   core (``clk_core``)                ``rst_n`` low, ``pll_ready`` low, ``CTRL.SOFT_RESET`` = 1
                                      while the AXI domain is live
   AXI (``clk_axi``)                  ``rst_n`` low, ``pll_ready`` low, ``rst_axi_n`` low
   divider flop                       ``rst_n`` low, ``pll_ready`` low
   reference (sequencer)              ``rst_n`` low
   ``PLL_CFG`` and the relock toggle  ``rst_n`` low, asynchronously
   ``CTRL.SOFT_RESET``                ``rst_n`` low, asynchronously; the AXI reset, on
                                      ``clk_axi``
   =================================  =========================================================

``CTRL.SOFT_RESET`` holds the core reset synchronizer asynchronously. The AXI reset acts only
on ``clk_axi``, which does not run before the PLL first locks, so the register is also cleared
by ``rst_n``: a power-up value of 1 would otherwise hold the core in reset until ``clk_axi``
runs, and ``in_ready`` would rise after ``axi_clk`` starts rather than before it.

After power-up the first ``clk_axi`` edges can meet the AXI reset's own two stages and the
slave in any state, and the divider's reset chain can stop ``clk_axi`` again before the
clocked reset has reached the slave. The flag ``axi_live`` marks the AXI domain as live once
it has taken a clocked reset since ``rst_n``. Only ``rst_n`` clears it asynchronously, and
``rst_axi_n`` and ``pll_ready`` reach it through the clocked AXI reset, so they change it
only on ``clk_axi`` edges. It falls at the first ``clk_axi`` edge after the AXI reset has
passed the synchronizer, one edge before the slave's own reset, so a relock write whose
response is taken at that edge cannot load the relock toggle at the next (review row A4).
While it is low, the slave's ready and valid outputs are low and it
takes no handshake and executes no write (review row A1). The core synchronizer takes the
soft reset only while it is high (review row C5), and it enables the loads of ``PLL_CFG`` and
the relock toggle, which ``rst_n`` alone clears (review row A2).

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
reset, and ``lock`` is asynchronous. Its stub, simulation model, LEF
and Liberty are the project's own. The Liberty has no arcs from the control inputs, since
they are static, and the LEF obstructs M1 to M7 over the whole macro.

Sequencer
---------

The sequencer runs on ``clk_ref``. Its flops that drive the PLL's ``reset`` and
control pins are cleared asynchronously by ``rst_n`` to reset = 0 and the
default setting outside test mode, and they are not scanned. While ``rst_n`` is low the PLL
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

Two rules keep test mode sound. In test mode the PLL is held in reset with its
controls unchanged, and shifting does not toggle its pins. In test mode, too,
the reset of each domain is ``rst_n`` alone, with ``pll_ready``,
``CTRL.SOFT_RESET`` and ``rst_axi_n`` ignored, so scan capture sees the logic
rather than reset values. The test-mode reset ``test_mode AND NOT rst_n`` is
formed once, in a gate that synthesis keeps, and ORed into each domain's
clocked reset. With ``test_mode`` held low that gate blocks ``rst_n``, which
then reaches no functional reset except through the synchronizers.

The plane has eight scan chains, which enter and leave on the west edge. The
scan ports are in the RTL of both levels with ``scan_out`` tied to 0, and the
layout replaces the flops and stitches the chains by location. Chain k runs
from ``scan_in[k]`` through chain k of ``u_pg0``, ``u_pg1``, ``u_pg2`` and
``u_pg3`` in turn, leaves ``u_pg3`` and takes the k-th band, north to south, of
the top's ``clk_core`` scan flops and then of its ``clk_axi`` ones, each band
from east to west, so that a chain crosses between the two related clocks once.
The scan flop (SDFH) has only an inverting output, so every stage inverts the
shifted data. The synchronizer flops, the divider, the sequencer's flops,
``PLL_CFG``, the relock toggle and ``CTRL.SOFT_RESET`` stay off the chains, and no
chain ends on a synchronizer's first stage.

A whole chain holds 2,887 or 2,891 flops (top-24), well inside the 10% of
balance that the plan sets. The figures of each part are in "Louvar-SCH
integration", section Scan and test.

Floorplan
=========

.. table:: Floorplan of runs top-21 to top-24 (the same in each), sizes and places in um

   =================  ========================================  ==========================================================
   region             size and place                            contents
   =================  ========================================  ==========================================================
   die                576 x 230                                 fixed at RTL freeze (132,480 um2)
   west column        80 wide, full height                      PLL and its keep-out, registers, sequencer, clock root
   port buffer strip  12 rows along the south edge              buffers of the ingress pins
   port groups        115 x 146.88 at y = 6.528                 a row on the buffer strip, channels of 11.144
   top band           74.2 high, above the port groups          crossbar, scheduler, 16 register files on the north edge
   PLL                50 x 40 at (10.176, 170.496)              10 um halo, reaching to 0.176 um of the west edge
   =================  ========================================  ==========================================================

Port group ``u_pgG`` stands at x = 80.256 + 126.144 G, for G = 0 to 3.

Width and height
----------------

The width is set by the row of port groups: the 80 um west column, four port
groups of 115 um and three channels of at most 12 um make 80 + 4 x 115 + 3 x 12
= 576 um. The floorplan script places the port groups from the east end of the
core and divides what is left into equal channels on the 0.192 um macro grid,
which gives 11.144 um. The height follows from the required 2.5:1, which is
576 / 2.5 = 230.4 um, taken down to 230 um.

The port group's width of 115 um is fixed by that row, and its height is
derived from its synthesized area. Its floorplan script takes the standard-cell area
(2,773 um2 in pg-07), adds 15% for scan, clock tree, buffers and taps, adds the
four SRAMs (5,618 um2) and divides by the 54% utilization, which asks for
16,309 um2 of core. On a core 112.81 um wide that is 536 rows of 0.27 um, or
144.72 um, and with the 1.08 um margins the port group is 146.88 um tall. It
placed at 54.6% and finished at 56.3% (pg-07), since the routed cells grew by
27% rather than 15%. The outline was fixed there at RTL freeze.

The port groups stand on the 12 rows of the port buffer strip, so the top band
above them is 74.2 um high. The register files (8.36 x 33.6 um) take its top
33.6 um, which leaves about 40 um between the port groups and the register files
for the crossbar, the scheduler and the egress logic.

Placement of the blocks
-----------------------

Each port group stands below the egress ports of the same numbers, so a port's
ingress and egress pins lie in one column. The register file of each output
stands at the east end of its own port's column with its pins facing west to
its egress logic.

The PLL stands with its halo at the west edge, which keeps its supply straps
short, and at mid-height of the top band, where the clock trunk starts. The
rows inside the halo are cut, a placement blockage covers it, and routing
obstructions on M1 to M7 cover its west, north and south strips. Its east
strip, which the PLL's pins face, is closed to the vertical layers (M1, M3, M5
and M7), so that a wire can cross it only on a horizontal layer to end on a PLL
pin, because the PLL's own view obstructs M1 to M7. The west pins start 4 um
south of the keep-out: clocks, resets and test first, then the scan ports and
the AXI channels southward.

Inside a port group the four SRAMs stand at mid-height in two pairs. In each
pair the west SRAM is in R180 and the east one in MX, with their pin edges
facing a logic column of 22.42 um between them, and the middle two stand
1.08 um apart so that their M4 supply bars keep their spacing. In these
orientations ``wd_in`` lies on the south half of the pin edge, towards the
ingress logic, and ``rd_out`` on the north half, towards the departure logic.
The ingress pins are on the south edge, each port's over its own quarter. On
the north edge the scan inputs stand at the west end and the scan outputs at
the east end, so that a chain hops a short way to the next copy. Clock, reset,
``cfg_voq_limit`` and ``scan_en`` stand in the middle 14 um, where the clock
comes down, and each port's request, grant, departure and drop pins are spread
over the rest.

The lowest 2.16 um of the band above the port groups (eight rows) hold no
cells: the floorplan removes those rows over the port groups' width before taps
are placed. They carry the band's east-west traffic and the wires down to the
port groups' north pins, and with the scheduler's request registers and the
repairs' repeaters in them the global route ran over capacity on M4 there once
the top was gated (run record "top-29 to top-30").

The crossbar's two register stages are held in rows while the top is placed.
Each input register goes into the lowest 12 rows above that channel, above the port
group pin that feeds it, with 1.35 um (one scan flop's width) kept free on each
side for its hold buffers and pin wires, and each select register into 5 rows
across its output's column, 35 um above the port groups. Left free, the placer lifted whole
stages against the register files, which doubled the departure wire and
crowded the top rows (run record "top-20 and top-21"). The stages are freed
again before the repairs and the legal placement.

Signals use M2 to M6 inside the port groups and M2 to M7 at the top. M8 and M9
carry power. The routing stage stops with an error when global routing leaves
any congested gcell, at its first route and at a full route after its
repairs, so detailed routing starts only from a global route without
overflow (run record "top-22 to top-24").

Clock tree
==========

Insertion delay is measured from ``u_pll/clk_out`` to every flop and memory
clock pin of both levels. The limits are 595 ps for ``clk_core`` and 714 ps for
``clk_axi``, with 100 ps of skew over all sinks of both clocks and levels.

At the top the tree is built on M4 to M7 with SLVT clock buffers and a
non-default rule on the upper half of its levels, and its wires are estimated
on M6, because an RVT trunk of 470 um would take about 330 ps at SS. The partitions' insertion delay
comes from their timing views, and the tree balances the top's flops to the
partitions' flops behind it rather than to their ``clk`` pins, so that a port
path sees about the same clock at both ends.

``clk_axi`` is generated, not balanced. After the tree is built the divide-by-2
flop is moved onto the root net behind the core clock mux, and the divider, its
inverter and the ``clk_axi`` mux gate are given the tree's SLVT flavour, so that
the two related clocks keep their order at SS and FF. Clock buffers are then
added in series behind the ``clk_axi`` mux until ``clk_axi`` leads ``clk_core``
by no more than 36 ps on placement estimates. The aim is a lead of 24 ps,
because extraction later speeds the long ``clk_core`` trunk by about that much
more (7 buffers and a lead of 33.5 ps in top-21). In shift the test clock
enters that mux without the divider's delay, so the same number of buffers as
that delay takes is put on the mux's test clock input (79.1 ps and 3 buffers in
top-21).

Inside a port group the ``clk`` pin, in the middle of the north edge, feeds two
trunk buffers, one in the middle of each logic column, and a tree below each.
The tree builder balances each trunk's tree on its own, so delay buffers are put
ahead of the earlier trunk until the two trunks' mean arrivals at SS are within
7 ps (none in pg-07, whose trunks came to 223.7 and 221.8 ps on placement
estimates). The SRAM clock pins join the tree one level above the leaves, which
clocks them a little early and eases hold at their inputs.

Clock gates
-----------

Synthesis turns every enable that four or more register bits share into an
integrated clock gate (``ICGx4``) of at most 24 registers, one leaf cluster, so
that no tree is needed behind a gate. In the port group that gives 480 gates over
3,948 of its 4,597 register bits. The scan stage swaps each gate into the
tree's SLVT flavour and drives its test enable from ``scan_en``, never from
``test_mode``, because the bench's test-mode run holds ``test_mode`` high with
``scan_en`` low and moves cells. The tree builder takes each gate's clock pin
as a sink of the leaf level and balances the branches behind gates against the
free registers, so a gated register sees one stage more, in the gate's place.
Every later stage checks each clock sink against the gate that synthesis gave
it. The trunk balance walks through gates, the SRAMs are tapped only from nets
that clock buffers drive, and the port-register balance moves a gated
register's gate, never the register.

The top is gated the same way. Synthesis takes no enable behind logic between a
clock's source and its registers, and every top clock passes a test clock
multiplexer, so for synthesis alone the constraints create the clocks on the
outputs of the kept multiplexer wrappers (``SDC_CLOCK_ROOTS=mux_outputs``).
That gives 70 gates over 1,058 of the top's 4,788 register bits: the
scheduler's request matrix, select, port-code and grant words and free flags
(482), each egress FIFO's low data word (32 each) and the crossbar's select
registers (64). The scan stage
drives their test enables from ``scan_en``. Synthesis groups a gate's
registers by enable and bit, not by place, and the scheduler's request matrix
spreads over up to 213 um of the band, so before the tree is built each gate
whose registers span more than one leaf cluster (40 um) is copied by place:
its registers are halved about the median of the longer side until each group
spans 40 um or fewer, and each further group gets a copy of the gate on the
same clock, enable and test enable, at the group's centre. The gate check takes
a copy for its gate only after checking its enable and test enable.

The registers on each interface's port paths are held within 25 ps of their own
mean at SS and FF, which leaves room inside the sign-off port-skew bar. In the
port group the routing stage moves registers that are farther than 10 ps from
their interface's mean to a nearby leaf clocked nearer it (20 registers in
pg-07). The divider flop generates a clock and is left out of the skew group.

Hold is repaired in the clock tree, routing and ECO stages with the kit's delay
cells (``HB1xp67`` to ``HB4xp67``), which are kept out of every other repair,
and only ends under the stage's margin are padded. At the top that is 3 ps in
the clock tree stage, 2 ps on global routes, where each added cell lands in the
band's lowest rows, and 5 ps in the ECO on extracted wires. The port group pads
to 6 ps in its clock tree and routing stages. The clock tree stage hangs each
register file's leaf from a net up to three levels above it, through one to
four delay buffers, the first of them beside that net's driver. Each leaf takes
the highest of these steps that keeps its file within 85 ps of the top's latest
register on placement estimates, and the steps of all 32 leaves are settled
together in up to four passes. The files are then clocked ahead of the egress
registers that write them (by 26 to 70 ps at SS in top-36, run record "top-36").
The scan chains of the port group are stitched again by clock leaf once its
tree is built. With strong buffers alone the repair overshot
the small hold need at the register file inputs many times over (run record
"top-20 and top-21"), and a repair that also padded ends above the margin added
6,739 delay cells in one ECO (run record "top-22 to top-24"). Top-24 has 4,694
hold buffers, top-28 2,221, top-30 2,319 and top-36 2,233, and the port group
2,825 in pg-07 and 1,150 in pg-10 (run records "pg-08, pg-09 and top-25 to
top-28", "Release 1.2.1" and "top-36").

.. table:: Clock arrival from ``u_pll/clk_out`` at SS, flat check of top-24

   ===============================================================  ==============  ==========
   sinks                                                            arrival (ps)    limit (ps)
   ===============================================================  ==============  ==========
   ``clk`` pins of ``u_pg0`` to ``u_pg3``                           335.7 to 352.8
   port group flops and SRAMs (18,404 pins)                         471.0 to 533.0
   top flops and register files on ``clk_core`` (4,596 pins)        493.4 to 530.7
   all ``clk_core`` sinks                                           471.0 to 533.0  595
   ``clk_axi`` sinks (175 pins)                                     511.0 to 514.4  714
   skew over both clocks and levels                                 62.1            100
   port registers, farthest from their interface's mean, SS and FF  18.1 and 11.3   25
   ===============================================================  ==============  ==========

The port group's own tree puts its registers 134.2 to 181.3 ps after its ``clk``
pin at SS (top-24). The whole path leaves 62.0 ps of the ``clk_core`` limit.

Split between the levels
------------------------

The farthest ``clk`` pin, that of ``u_pg3``, lies about 520 um of trunk from the
PLL. The top's part is set by the depth of its tree, since the pins are delayed
so that the port groups' registers arrive with the top's own; the port group's
part is set by its two trunks and the tree below them. The top gets 370 ps to
each pin and the port group 225 ps from its pin to its last sink, which adds up
to the 595 ps limit. The flat clock check
holds each level to its share. The shares and their measured values are in the
partition budgets document, section Clock split.

Power
=====

The static drop limit is 3% of each core rail. A port group's drop adds to the
top's, so it is shared as 0.5% inside a port group and 2.5% at the top. The
sign-off's static analysis uses the TT power of the testbench's workload run
and the 0.7 V nominal supply, so the shares are 3.5 mV and 17.5 mV. A port
group draws 25.46 mW on 16,891 um2 (about 1.5 W/mm2, pg-07) from a short grid
of its own, while the top carries the register files along the north edge and
brings all the current down from M9, so the top takes the larger share.

.. table:: Macro power used for power and IR analysis

   ======================  ====  =====
   macro                   each  total
   ======================  ====  =====
   ``fakeram_256x128``     3 mW  48 mW
   ``fakeregfile_128x64``  2 mW  32 mW
   ``louvar_pll``          8 mW  8 mW
   ======================  ====  =====

The port group has M1 and M2 rails (0.018 um at a 0.54 um pitch) and M5 and M6
straps at a 5.4 um pitch (0.12 um and 0.288 um wide), and its M6 straps are its
supply pins. Over each SRAM the M5 straps join its M4 supply bars. The top has
the same rails and M5 and M6 straps, M7 links (0.544 um at a 5.4 um pitch)
that land on the port groups' M6 pins, and an M8 and M9 mesh (1.6 um at a
10.8 um pitch). Its M9 straps are the block's supply pins. M5 straps over each
register file join its M4 bars to the M6 straps. While the grid is built,
routing blockages keep it off the PLL, its halo and the path of the PLL's
supply to the west edge.

The stacks from the M2 rails to the M5 straps leave an M3 pad at each crossing,
34 nm tall as VIA34 draws it. The grid stage draws each such pad 38 nm tall, so
that every edge of it is over 36 nm and an M3 wire may run 18 nm beside it (rule
M3.S.1 of the design rule manual, where a 34 nm edge needs 25 nm by M3.S.2), and
routing obstructions 7 nm deep along its top and bottom edges keep the tips of
M3 wires 25 nm from it until the finish stage removes them. Where the grid
generator trims a strap back to its last via, the stage draws the metal 11 nm
past the cut (20 nm for V8), as the enclosure rules of V3 to V8 ask, and fails
if a supply cut still lacks its enclosure.

The grid is fed at points that model the package bumps: a 36 um bump grid over
the block, ``VDD`` and ``VSS`` alternating like a chessboard, each bump with a
16 um pad, and each M9 strap of the bump's net under the pad fed at three points
6 um apart. That gives 236 points on ``VDD`` and 233 on ``VSS``. The grid stage
writes them for the top's sign-off configuration and fails if the copy there
differs.

``VDDA`` and ``VSSA`` run from their west-edge pins to the PLL's west pins on
2 um M8 straps, each with a 2 um M9 strap above it joined by a via array, which
halves the drop of one strap. They are never joined to the core grid. The PLL
draws about 11.4 mA (8 mW at 0.7 V), so the limit of 2% (14 mV) allows about
1.2 ohm from pin to PLL.

The measured drops are in "Louvar-SCH integration", section Power. The top's
``VSS`` drop is highest at the east register file, and two changes brought it
under its share: three feed points under each pad instead of one, and M7 links
at a 5.4 um rather than a 10.8 um pitch (run record "top-15 to top-17").

Timing
======

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
derates, and with 10% on the macros that have typical views only. The
uncertainty is 35 ps for setup, PLL jitter included, and 10 ps for hold. SLVT
cells may be at most 35% of all cells. SLVT is kept for the clock trees, which
puts the share at 1.04% (top-21).

Port budgets count from the mean clock arrival at the registers. The table
gives the outside delay that the link layers and the AXI master use, and what
is left inside once that delay and the 35 ps of uncertainty are taken from the
period.

.. table:: Top port budgets

   ===============================================================  =====  ==========  ===========
   ports                                                            clock  outside     left inside
   ===============================================================  =====  ==========  ===========
   ``in_valid``, ``in_sop``, ``in_eop``, ``in_data``                core   470 ps      671 ps
   ``in_credit``, ``in_ready``                                      core   470 ps      671 ps
   ``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_data``, ``eg_ready``  core   590 ps      551 ps
   ``eg_credit``                                                    core   530 ps      611 ps
   ``axi_*``                                                        AXI    1,000 ps    1,317 ps
   every port in shift mode                                         test   30% period
   ===============================================================  =====  ==========  ===========

The asynchronous inputs (``rst_n``, ``rst_axi_n`` and the PLL's ``lock``) and
the crossings from ``clk_ref`` keep a bounded delay, and each timing exception
carries its reason in the constraints. There are no blanket false paths.

The known long paths are the crossbar's east-west wires, the wavefront's
diagonal chain, the next-pointer reads of the queues and the grant's way back
from the centre to the outer port groups. How each port group path is shared
between the levels is derived in "Partition budgets".

Sizes and margins
=================

Buffers
-------

A port buffers ``CELLS`` cells, planned 64 and accepted from 48 to 64, and the
design is built with 64 (see Area and utilization). 64 cells of 64 bytes are
exactly 256 rows of 128 bits, one ``fakeram_256x128`` per port. The default VOQ
limit is then 48. An
egress FIFO holds 16 cells, which is 128 rows of 64 bits in one
``fakeregfile_128x64``.

Area and utilization
--------------------

A port holds about 1,500 flops (next pointers 384, heads and tails 192, counts
112, free list, row assembly and buffer about 350, departure about 300 and the
rest in control), which with their muxes and counters made about 6,000 cells a
port in the estimate, or 25,000 for a port group. The top's cells are mostly the
crossbar (three stages of 512 bits, with 512 16:1 selects), the egress units and
the scheduler's 256 request bits.

The specification counts cells as placed, with hold buffers, clock trees and
scan, so they were counted at the first placement of both levels and
``CELLS`` set to bring that total nearest 118,000. Without clock gates that was 48
(119,388 cells in pg-07 and top-24, against 129,398 at 64). The clock gates of
release 1.2 took each port group's enable multiplexers out, and at 48 the port
group's utilization fell to 52.8%, so ``CELLS`` is now 64, the end of the range
nearest to the plan: 103,429 cells at the first placement in pg-09 and top-30,
with the top gated too (run record "Cell count and CELLS").

.. table:: Cells

   ====================  ========  ===============  ===============
   level                 estimate  first placement  final
   ====================  ========  ===============  ===============
   ``louvar_pg``, each   25,000    17,651 (pg-09)   18,939 (pg-09)
   ``louvar_sch`` alone  18,000    32,825 (top-30)  38,410 (top-30)
   plane                 118,000   103,429          114,166
   ====================  ========  ===============  ===============

The difference from the first placement is clock trees, hold buffers (most of
them at the inputs of the 32 memories, whose views ask for about 50 ps of hold)
and the top's repeaters. The top routes with 374.1 mm of wire (top-24), once the
crossbar stages are held in rows as described under Placement of the blocks
(run records "top-20 and top-21" and "top-22 to top-24").

One SRAM is 16.72 x 84.0 um (1,404 um2), and the four of a port group take
5,618 um2. The port group's height is derived from them under Floorplan. At the
top the macros (four port groups, 16 register files of 281 um2 and the PLL) take
74,059 um2 of the 128,877 um2 core, and the top's own cells, taps included,
take 5,588 um2, about 10% of the rest (top-21). The west column and the top band are set by
the port groups and by the routing of the crossbar's 1,024 bits, not by the
top's cells.

Pins
----

The south and north edges carry 592 signal pins each, 37 a port, and each port's
pins take 26 um of its column at a pitch of 0.72 to 0.768 um. The west edge
carries 130 signal pins at 0.96 um over 124 um south of the PLL keep-out, and
the PLL supply pins beside the PLL. A port group has 148 pins on its south edge
and 246 on its north edge. The pins of the plane are listed in "Louvar-SCH
integration", section Pins.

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
     - plane throughput, model
   * - input i sends its k-th cell to output (i + k) mod 16
     - 435.20 Gb/s
   * - uniform random outputs at full load
     - 421.09 Gb/s

The model counts whole epochs and assumes ideal link layers. The testbench
measures over a window of real traffic, and the README gives its figures.

With all 16 inputs sending to output 0 and output 0 drained at a fixed fraction
of line rate, the model counts grants per input over 8,192 epochs. Without the
LFSR offset, inputs starve as described under Priority rotation.

.. table:: Grants per input, all inputs to output 0

   =====  ==========  ==================  =================  ======================
   drain  fair share  least, with offset  most, with offset  starved without offset
   =====  ==========  ==================  =================  ======================
   1/2    256         245                 267                8
   1/4    128         119                 141                12
   1/8    64          55                  71                 14
   1/16   32          23                  43                 15
   =====  ==========  ==================  =================  ======================

Drop summary
============

Release 1.3 added one read-only register, ``DROP_SUMMARY`` at 0x02C, whose bit
p is 1 while ``DROP[p]`` is not 0, and raised the revision in ``ID`` to 2
(0x4C53_4302). A driver can then find the ports that dropped cells in one read
and read and clear only their counters. The register is specified in the
"Louvar-SCH interface", section Registers. Each bit is the OR of one counter's
16 bits, read by the register block over the same timed path as ``DROP[p]``,
so it adds no register bit. The read path runs from the 256 counter flops into
the AXI read-data register, from ``clk_core`` to ``clk_axi``. Every ``clk_axi``
edge is a ``clk_core`` edge, so the path is timed in one core period, about
1,085 ps after uncertainty and derate.

Release 1.3 was made as a functional ECO of release 1.2.1's routed top, with
the change kept as patches in ``eco/`` and the ECO's own layout stage and
sign-off configuration (review rows E1 to E5, run record "eco-01 and eco-02").
Release 1.3.1 lays the top out again from RTL that holds the change and the
mends of review rows A1 to A3, because those change the top's logic and
constraints again. The ECO's patches, scripts and configuration stay in the
tree outside the build and CI, and run at commit ``193a799``.

Estimates
=========

The SRAMs and register files have typical timing views only, and the PLL's
views are the project's own. Timing at these macros, the insertion delay to their clock
pins, and the power and static drop that rest on their stated powers are
estimates. The wire delays used in "Partition budgets" are estimates, which the
flat timing of both levels replaces. Results of each run are in ``runs/`` and the
README.
