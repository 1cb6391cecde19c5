lock-bound: the PLL lock bound at both synchronizer first stages
================================================================

The PLL's ``lock`` output is asynchronous and feeds two two-flop synchronizers, one in the PLL
sequencer on ``clk_ref`` (``u_ctrl.u_pll_seq.u_sync_lock``) and one for the status register
on ``clk_axi`` (``u_ctrl.u_regs.u_sync_lock_status``). The top's constraints bound the wire
from ``u_pll/lock`` to both first stages with ``set_max_delay 1176 -ignore_clock_latency`` and
cut hold. All figures below come from release 1.1's final databases of both levels (each
partition copy read with its own SPEF, as the flat check of that release does), in OpenROAD.

Cause
-----

The PLL's Liberty view gives ``lock`` no timing arc, as the specification's asynchronous lock
requires. The timer then warns that the pin is no valid startpoint::

    [WARNING STA-1554] constraints/louvar_sch.sdc line 181, 'u_pll/lock' is not a valid start point.

and ``check_setup -unconstrained_endpoints`` lists both first stages, because no clocked path
reaches them. The bound itself is not lost, though. ``report_checks`` times both paths against
it as paths without a clock::

    Startpoint: u_pll/lock (internal pin)
    Endpoint: u_ctrl.u_pll_seq.u_sync_lock.stage[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_ref)
    Path Group: path delay
       0.00    0.00 ^ u_pll/lock (louvar_pll)
      36.70   36.70 ^ max_length15591/Y (BUFx2_ASAP7_75t_R)
      46.40   83.10 ^ rebuffer938/Y (BUFx2_ASAP7_75t_R)
       1.78   84.88 ^ u_ctrl.u_pll_seq.u_sync_lock.stage[0]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)
    1176.00 1176.00   max_delay
            1068.75   slack (MET)

So release 1.1 was bounded in functional mode but nothing reported the slack, and the list of
unconstrained endpoints could not tell this bound from a missing one. In shift mode there was
no bound on ``lock`` at all.

Fix
---

A first attempt clocked the pin with a virtual clock and an input delay of zero, under the same
bound. It cleared both first stages from the list (2 unconstrained endpoints in ``func``, the
forwarded clocks), with the same slack, but the sign-off ``sdc`` check fails it in both modes::

    fail no_help/func: u_pll/lock: set_input_delay on an inner pin replaces the paths that reach it

The constraints therefore keep the functional bound from the pin with its hold cut, and the
shift branch gets the same two lines, since ``lock`` had no bound there. A timing arc in the
view was not considered, because it would time the first stage against a clock-to-output delay
that nobody has measured. The new script ``flow/checks/lock_bound.tcl``, sourced by the flat
session when its ``CHECKS`` hold ``lock``, finds the first stages through the buffers on the
lock net, requires exactly two registers there, and prints the slack of the bound at each. It
fails when a first stage has no bounded path or a negative slack. On a copy of the constraints
without the lock lines it fails with ``FAIL lock first stage ... is unconstrained`` at both
stages, and on a copy with a 50 ps bound with ``FAIL lock bound missed by 57.2 ps``.

Results
-------

==========================================  ===============  ===============  ===============
Figure (release 1.1 databases)              release 1.1      virtual clock    this change
==========================================  ===============  ===============  ===============
unconstrained endpoints, func               4                2                4
unconstrained endpoints, shift              51               49               51
lock slack at u_sync_lock, func SS (ps)     1068.8, unseen   1068.8           1068.8
lock slack at u_sync_lock_status, func SS   1069.6, unseen   1069.6           1069.6
lock slack at both, shift SS (ps)           no bound         not run          1068.8, 1069.6
flat setup, func SS / shift SS (ps)         170.4 / 1553.0   170.4 / not run  170.4 / 1068.8
flat hold, func SS (ps)                     38.2             38.2             38.2
sign-off sdc, constrained, exceptions       pass             sdc fails        pass
synthesis of the top, cells                 22,033           22,151           22,033
==========================================  ===============  ===============  ===============

Sign-off was run with ``--only constrained,exceptions,sdc`` on release 1.1's layout in its own
output folder::

    PASS  exceptions   3 of 3 items passed
            pass reasons: 0 of 22 exceptions have no reason
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=24358 exceptions=22 excepted_endpoints=2732 max_delays_ns=16.528

Its exception count rises from the recorded 20 to 22, so the next whole run needs
``--record``.

The lock path is now the worst setup path of the shift sessions, so the flat shift figure falls
from 1,553.0 to 1,068.8 ps. The port budgets of the flat check are unchanged. The slack is that
of the wire and buffers alone, because the view gives ``lock`` no drive and the pin is taken as
an ideal driver.

Endpoints left unconstrained in shift
-------------------------------------

=================================================  ===============================================
Endpoints (D pins unless ports)                    Reason
=================================================  ===============================================
``axi_clk``, ``link_clk``                          forwarded clock outputs, which carry
                                                   ``clk_test`` and no data
both lock synchronizer first stages (2)            bounded from ``u_pll/lock`` and reported by
                                                   ``lock_bound.tcl``, but no clocked path reaches
                                                   them (the same two stay listed in ``func``)
``g_egress[*].u_egress.eg_ready`` (16)             reached only from ``rst_n``, which has no input
                                                   delay in shift, so the timer sees no clocked
                                                   arrival. The 3,000 ps bound from the port is
                                                   timed (slack 2,119 ps at egress 3, SS)
``u_pg*/g_port[*].u_port.u_credit.in_ready`` (16)  as ``eg_ready`` (slack 1,798 ps at port 2 of
                                                   ``u_pg1``, SS)
``u_ctrl.u_pll_seq.pll_*`` setting (14)            ``pll_refdiv``, ``pll_fbdiv`` and
                                                   ``pll_bandwidth`` keep their value in test mode
                                                   (the load enable is low), so D is reached only
                                                   from their own clock pins, which the
                                                   sequencer's false path cuts
``u_ctrl.u_regs.u_sync_ready_status.stage[0]``     reached only from ``pll_ready``, cut by the
                                                   same false path. ``pll_ready`` stays low while
                                                   the PLL is held in reset
=================================================  ===============================================

An input delay on ``rst_n`` in shift would clock the 32 ready flops, but the sign-off port rule
for shift asks an input delay of at least 30% of the test period, which the 3,000 ps bound from
the port could not then meet. That was not tried.

Not checked
-----------

The requirement that ``func`` list only the two forwarded clocks is not met, because the only
way found to clock the lock pin fails sign-off. Synthesis of the top reads the changed file with
the same warnings and result as release 1.1 (22,033 cells, 11 ps of estimated margin). With the
lock lines moved after the reference crossings it gave 22,151 cells and dropped the hold cut
(``-from names nothing``), so they stay in place. The layout flow and the hand-off read-back
were not run. The read-back takes the flat check's list of unconstrained endpoints, which is
unchanged in both modes. At FF only ``func`` was run (lock slack 1122.3 and 1123.2 ps, flat hold 8.5 ps as before).
