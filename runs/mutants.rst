Mutants and coverage
====================

The sign-off command draws 30 mutants over all modules and 20 more in control
logic. The first run (commit 42560c3) caught 27 of 30 and 19 of 20, which
passes both bars, and left four survivors. After the bench changes of commit
e829f24 the same draw gives 28 of 30 and 19 of 20. With the index buffer's
mend of commit a038a4e and the bench tests of commit 63af577, the draw again
gives 28 of 30 and 19 of 20 (869 s on 4 threads), with the same three
survivors, and so did run rel15-14's sign-off (release 1.5), which names
mutant 102 at line 172 of the mended file.

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 38

   * - no.
     - mutant
     - after
     - reason
   * - 8
     - ``rdp_input_fifo.sv:104``, FIFO full reported one word late
     - caught
     - the ``late_index`` run fills the FIFO to exactly 80 words by a burst,
       then to 81
   * - 12
     - ``rdp_clock_gate.sv:9``, one register file entry clocked on the
       falling edge
     - survives
     - the entry takes the same data half a cycle early, and the schedule
       never reads an entry in the cycle it is written
   * - 24
     - ``rdp_lane.sv:62``, a Booth window 111 gives a negative zero digit
     - survives
     - a negative zero row is 0xFFFF with a correction bit of 1, which sums
       to the row of a positive zero, so no product changes
   * - 102
     - ``rdp_txp_buffer.sv:165``, ``filling`` loses its reset
     - survives
     - after a reset no set is held and no frame is open, so the flag has no
       effect until the next ``txp_sof`` sets it anyway. The ``core_reset``
       run checks the specified outcome of a reset in mid-set all the same

Coverage (commit e829f24) is 100% of 740 lines and 100% of 282 branches.
Two gaps of the first run were closed by tests: a counter taking two events
in one cycle, and both resets in ``scan_mode``.

The register file's class assertions have no reset qualifier, so a
simulation from random flop values fails them before reset. The sign-off
bench starts from zeros and the netlist simulations carry no assertions, so
neither is affected.
