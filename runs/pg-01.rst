pg-01: first port group layout
==============================

This was the first run of the partition's flow on the full RTL, from synthesis to detailed
routing. It sized the outline and showed one fault in the floorplan.

Synthesis gave 22,954 cells, 5,114 of them flops, with 3,022 um2 of standard cells beside
5,618 um2 of SRAM. The floorplan script sized the core for 54% utilization after 15% growth,
which gave a die of 115.00 x 153.36 um. The first placement held 24,603 standard cells (2,248
taps and end caps and the four SRAMs not counted) at 54.7%. Timing closed at every stage, and
the clock tree came out at 202 to 206 ps from the ``clk`` pin to the flops, inside the 270 ps
share.

The router left one violation, and its checker found 439 in all, every one a metal spacing
fault on M4 along the line where the SRAMs of ports 1 and 2 met, between the supply bars of
one SRAM and the obstruction of the other (excerpt in ``tools/log_excerpts/pg-01_route_drc.txt``).

The two SRAMs stood back to back with no gap. Each one's M4 supply bars run to within 48 nm
of its edge, and the neighbour's obstruction covers its whole outline on M4, so every bar of
one SRAM broke spacing to the other. We now leave 1.08 um between them (``sram_gap``). The
halo already keeps rows out of that gap, so no narrow row is made.

====================  ========  ========  ========  ===========
Stage                 WNS (ps)  TNS (ps)  Hold      Cells
====================  ========  ========  ========  ===========
placement             +80.7     0         -26.1     24,603
clock tree            +5.3      0         +10.0     28,346
routing               +54.3     0         +10.0     29,024
====================  ========  ========  ========  ===========

WNS is at SS and hold at FF, both with 5% derates, the SRAMs' 10% and the clock uncertainty,
on the router's estimate of sign-off. The clock tree stage reads worst because its
parasitics are estimated from placement. The worst path there runs from the departure unit's
grant register to an SRAM address pin, through five hold buffers that the SRAM's 50 ps hold
needs at FF. Repair put 3,533 hold buffers into the design, nearly all of them on SRAM inputs.

Sign-off was not run on this layout, and the shift mode was not timed by the flow.
