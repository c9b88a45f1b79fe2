Run 004: clock trees, routing and the SRAM clock taps
=====================================================

The placed design was taken through the clock trees, global and detailed
routing, fill and the GDS by ``make gds views`` (commit fbb1bfa, the same
netlist and placement as run 003). From the placed database to the GDS takes
about 35 s, and a rebuild of commit 8440aef from an empty build folder gave a
byte-identical final DEF and netlist in 80 s. Four settings were decided here.

**Clock tree limits.** With only the kit's fanout limit of 8, the pix_clk tree
had arrivals from 0.715 to 1.447 ns (0.732 ns of skew) and the SRAM clock pins
were only 0.34 ns ahead of the registers. A skew bound of 0.15 ns gave 1.806 to
2.005 ns, and sink clusters of at most 60 um across as well gave 1.724 to
1.819 ns (95 ps) for 1,545 tree buffers instead of 890. The tree keeps both
settings.

**SRAM clock taps.** The eleven SRAM clock pins are taken off the tree before
it is built. Each SRAM then gets its own ``sg13g2_buf_8`` beside its clock
pins, fed from the free-tree buffer whose measured arrival is nearest the
register mean less 0.6 ns. A first chooser that estimated the delay left five
of eleven pins only 0.29 ns ahead. The chooser now measures the twelve best
candidates and keeps the best, which puts the pins 0.61 to 0.67 ns ahead.

**Fanout of a tap.** A quick sign-off of the first routed layout failed the
electrical check in all six mode and corner items:
``fanout ... clkbuf_leaf_2_pix_clk/X 9 (at most 8)``, because two SRAM buffers
had picked the same tap. The chooser now takes only a tap with room for one
more load. Electrical then passed 19 of 19 items and clocks 16 of 16.

**Global-route layer adjustments.** The adjustments of 0.65, 0.5 and 0.15 on
Metal2, Metal3 and Metal4 to Metal5 left 7 edges over by up to 8 tracks at
the east end of the coefficient banks. 0.6, 0.5, 0.05 and 0.15 on Metal2 to
Metal5 left 1 edge over by 1 track on earlier netlists and none on this one.
Detailed routing took 3 s and ended with 0 violations and 0 antenna
violations.

.. list-table::
   :header-rows: 1

   * - Clock, slow corner, extracted
     - Register arrivals (ns)
     - Spread (ps)
     - Clock gates ahead of mean (ns)
     - SRAM pins ahead of mean (ns)
   * - pix_clk
     - 1.404 to 1.605 (mean 1.483)
     - 202
     - 0.644
     - 0.676
   * - hclk
     - 0.679 to 0.714 (mean 0.698)
     - 35
     - none
     - none

The free and gated pix_clk registers have the same mean arrival within 6 ps.
At the fast corner the pix_clk spread is 93 ps and hclk 14 ps. The figures come
from ``make clock-report`` on the routed DEF. The router's own timing of the
final database gave a setup slack of +1.13 ns and a hold slack of +0.07 ns.

Not run here: metal density (no metal fill is added) and the stricter antenna
deck of the kit's notes.
