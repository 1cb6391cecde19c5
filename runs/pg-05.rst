pg-05: 48 cells per port, first whole sign-off with the bench
================================================================

The package now sets ``CELLS`` to 48, so each port keeps 48 slots and the free list, the
queue pointers and the occupancy counters shrank. The partition was rebuilt from synthesis
to the abstract views with no change to its scripts.

The first whole run of this round went to the pg-04 layout, which still had 64 slots, and
the workload failed on its final netlist at power-up::

    port 0 holds 64 credits
    FAIL power-up: every ingress link holds CELLS (48) credits when idle

That run was stopped, and the partition was rebuilt before the run below. The sign-off
configuration also gained the register file and the PLL of the top as macros with their
models, because the bench that drives the partition builds the whole plane around it.
Without them the bench did not build (``Cannot find file containing module:
'fakeregfile_128x64'``), and with a PLL that had only a model the layout checks stopped on
a missing LEF. Design, bench, mutants, coverage, power and IR drop now run at this level for
the first time.

Result
------

The whole run gives SIGNOFF FAIL. Every layout, timing and decks check passed::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  gatesim      0 of 24 items passed
    ERROR record       0 of 1 items passed

Gate simulation fails in the PLL model, not in the partition. From the all-ones start every
run stops at time 0::

    %Error: louvar_pll_model.sv:92: Assertion failed in louvar_tb.dut.u_pll:
    louvar_pll: controls changed while reset is high (refdiv 2, fbdiv 17, bandwidth 1)

The model takes the controls that it compares against at a rising edge of its reset. A reset
that is high from the start never rises, so the model compares against the all-ones fill and
flags the first reset value of the controls. All three random starts pass on both netlists.
The record check has no row until a whole run is made with ``--record``. Both stand in
``signoff/pending``.

==============================  ========  ========
Figure                          pg-04     pg-05
==============================  ========  ========
cells after synthesis           22,899    20,113
cells after routing             27,987    24,827
setup slack, SS (ps)            +185.4    +147.5
hold slack, FF (ps)             +14.1     +13.9
clock skew (ps)                 25.7      36.9
port skew (ps)                  16.8      29.6
clock latency, SS (ps)          189.5     175.6
utilization                     56.6%     56.6%
static IR drop                  not run   0.28%
power, workload (mW)            not run   25.95
lines and branches covered      not run   99.0%, 98.8%
mutants caught, all             not run   28 of 30
mutants caught, control         not run   15 of 20
==============================  ========  ========

The IR drop is measured against the partition's share of 0.5%, and 19.5 mW of the power is
the four SRAMs. Coverage misses one branch only, the two-cell drop in ``pg_ingress`` (a word
with both marks inside an open cell), which no run sends.

Still open
----------

The port registers are no longer within the specification's 25 ps. The finish stage
reports a spread of 30.5 ps for the north interface at SS (17.9 ps for ingress), where pg-04
had 18.6 ps, and sign-off's own port skew rose from 16.8 to 29.6 ps. The clock tree scripts
did not change, and the cause has not been looked into yet. The miss stands in
``signoff/pending``.
