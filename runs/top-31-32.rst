top-31 and top-32: the top laid out again for release 1.3.1
===========================================================

Release 1.3 was a functional ECO of release 1.2.1's routed top. Three faults found in it (review
rows A1 to A3) change the top's logic and constraints again, so release 1.3.1 lays the top out
from RTL instead of patching it a second time. The RTL is release 1.3's, with the patches of
``eco/`` applied to the tree (commit ``c03fa45``), and the mends of the three faults. The
port group did not change and was rebuilt as pg-09, byte for byte (final DEF MD5 ``0f33fe2f``).
Both runs used the project's build folder at four threads, with the floorplan, settings and
placement draw of top-30.

The three faults
----------------

A1, the AXI slave at power-up
   ``ctrl_axi`` cleared its handshake flops only on the clocked AXI reset, which reaches it on
   the third ``clk_axi`` edge after the AXI reset synchronizer. After the PLL first locks, the
   divider's own reset chain lets ``clk_axi`` give only as many edges as its power-up state
   allows, often fewer than three, so the slave could show its power-up state while ``rst_n``
   was low and take a request on the first edges after the release. The five ready and valid
   outputs, the handshakes and write execution are now qualified by ``axi_live`` (commit
   ``1ea4b15``).

A2, the ``PLL_CFG`` write enable under ``rst_axi_n``
   ``axi_live`` was made from a flag cleared asynchronously by ``rst_n``, ``pll_ready`` and
   ``rst_axi_n``, and it enables the loads of ``PLL_CFG`` and the relock toggle, which only
   ``rst_n`` resets. The flag is now cleared asynchronously by ``rst_n`` alone (commit
   ``d965b8f``).

A3, the SRAM derate in the top's constraints
   The flat check and the hand-off constraints timed the port groups' SRAMs with the global
   5% derate. The top's constraints now derate ``fakeram_256x128`` by 10% where its instances
   are linked (commit ``d890698``).

Tests before and after
----------------------

Each test was seen to fail on the design before its mend.

=====================================  =========================================  ==============================
Test                                   before the mend                            after
=====================================  =========================================  ==============================
``check-axi-powerup``, read case       readies 1 from power-up; ID accepted at    ID 0x4C53_4302 OKAY, accepted
                                       ``link_clk`` edge 6, a false R response    after the readies rose at edge 14
``check-axi-powerup``, write case      write accepted at edge 6, a false B,       OKAY B, ``PLL_CFG`` reads
                                       ``PLL_CFG`` left at 0x0001_1102            0x0001_1402
``check-reset-x``, AXI outputs         16,213 samples unknown or high in reset    none of 16,307
sign-off crossings, narrowed entries   FAIL on top-30 (2 unlisted)                PASS, 13 of 13 items
flat check, SRAM derate                1.050 late, 0.950 early at all 16 SRAMs    1.100 and 0.900, every session
=====================================  =========================================  ==============================

The first two rows ran on a copy of the RTL whose slave ignores ``axi_live``
(``tests/cases/axi_live_fault.py``), which both checks now keep as fault cases. The crossing
row ran on release 1.2.1's top (top-30, built at commit ``193a799``, with the same reset block
as release 1.3) with the narrowed entries::

    FAIL  crossings    11 of 12 items passed, 41 s
        fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_axi_n (asynchronous) to
        u_ctrl.u_resets.axi_reset_taken (clk_core), u_ctrl.u_pll_seq.pll_ready (clk_ref) to
        u_ctrl.u_resets.axi_reset_taken (clk_core).

The derate row's first column is ``check-flat-derate-fault``, a session on constraints
without the SRAM block.

top-31
------

The first layout met every stage's check, with no overflow at the first global route or after
the repairs and no detailed-routing violation, but the routed timing showed five misses::

    Startpoint: rst_n (input port)
    Endpoint: axi_rvalid (output port clocked by clk_axi)
    Path Group: path delay
     268.8   data arrival time
    1176.0 1176.0   max_delay
    -1005.0  171.0   output external delay
            -97.7   slack (VIOLATED)

The mend of A1 gives ``rst_n`` a path through the live flag's asynchronous clear to the five
ready and valid outputs, by design, so that they fall as soon as ``rst_n`` does. The one core
period that bounds every path from ``rst_n`` also held this one, less the AXI ports' output
budget, which leaves 171 ps. The release of ``rst_n`` cannot pass, because the flag rises only
on a ``clk_axi`` edge, so only the fall crosses, asynchronously to ``clk_axi``. The
constraints now bound it by one ``clk_axi`` period in ``func`` (2,352 ps) and one test clock
period in ``shift``, within the ports' own budgets, with that reason.

The crossing check found the same path's other side: 117 crossings from ``rst_n`` to the
slave's flops and to the register block's AXI-domain settings, through the flag and the
qualified handshakes. On the fall of ``rst_n`` the AXI reset synchronizer asserts at the same
moment, so the clocked AXI reset clears those flops on the next ``clk_axi`` edges, before the
divider stops ``clk_axi``, and the held address and data are read only after a new handshake.
They are listed under one ``other`` entry with that reason.

top-32
------

top-31 with the bound above. The router's figures after the routed repair: setup met, hold
+5.9 ps at FF, no overflow at the first route or after the repairs, no detailed-routing
violation. Sign-off's figures are in run record "Release 1.3.1".
