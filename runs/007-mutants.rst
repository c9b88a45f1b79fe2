Run 007: mutant survivors
=========================

The sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and the benches must catch 26 and 14. On the eleven runs of
commit a80aa54 (``make check``) it caught 29 of 30 and 16 of 20. Two earlier
survivors were caught by new checks: a prefetch made in every cycle (zone reads
while a pixel arrives in every cycle, with no line gap) and a write-back in
stall cycles (zone reads in pauses at all 16 column offsets of a zone). Five
survive. Each was worked through against the specification, and none changes
what the ports can show at the specified clocks:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Why no port-level test catches it
   * - 25
     - ``rtl/booth_partial_products.sv:30``, the negative flag of a Booth
       digit stuck at 0 for the triplet 111
     - that digit is zero, so its row is -0; the +1 that the row carries into
       the next one cancels, and the sum is unchanged (the proof did not
       finish within its time, so the check counts it as a survivor)
   * - 91, 93
     - ``rtl/config_sync.sv:420``, the zone read's selection reloaded every
       cycle instead of at the take
     - the held selection changes only when a new handshake starts, and the
       pixel side has finished the previous read by then; after hresetn the
       fabric side starts nothing for three cycles while the read waits at
       most one cycle
   * - 106
     - ``rtl/config_sync.sv:410``, the acknowledge raised before the read
       data is captured
     - the fabric side loads ``ZONE_DATA`` at least 40 ns after the
       acknowledge leaves, and the data is captured within four pix_clk
       cycles (33 ns); it would show only with a slower pix_clk than
       specified
   * - 111
     - ``rtl/config_sync.sv:408``, the read repeated while the request stays
       high
     - every repeat reads the same zone and tap, and the specification allows
       the old or the new set against a concurrent write-back
