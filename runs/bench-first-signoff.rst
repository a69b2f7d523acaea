First sign-off run of the testbench
===================================

We ran ``signoff run signoff/dru_top.toml --only
lock,design,bench,coverage,mutants`` on commit b7136c9 (the complete RTL of
both levels and the testbench with its twelve runs). The bench runs on the
RTL, and each engine is tested where it stands.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        15 of 15 items passed, 67 s
    PASS  coverage     3 of 3 items passed, 69 s
    figures: bench_block_cycles=12.8 bench_equal_block_cycles=12.9

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - Cycles per block, workload run
     - at most 16.0
     - 12.8
   * - Cycles per block, equal seeds on every block
     - at most 16.0
     - 12.9
   * - Lines covered
     - 90%
     - 99.7%
   * - Branches covered
     - 90%
     - 99.0%

Mutants
-------

The mutant check caught 25 of 30 mutants over all modules (83.3%, against
85%) and 19 of 20 in control logic (95%, against 70%). One more mutant was
proved to change no output, and two were set aside by the check's own rule
and redrawn. The survivors::

    rtl/dru_result_merge.v:94: u_result_merge.locked stuck at 1 in '!locked'
    rtl/dru_packet_decoder.v:258: u_packet_decoder.free1[2] stuck at 1 in 'free1 >= free3'
    rtl/dru_crossbar.v:101: u_crossbar.rst_local_n stuck at 1 in 'if (!rst_local_n) begin'
    rtl/dru_clock_gate.v:18: clk stuck at 1 in 'clk && open'
    rtl/engine_sequencer.v:485: bit 4 of a constant inverted in 'written_flag == flag[4:0]'
    rtl/engine_source_buffer.v:65: 'request_slot == SLOT[0]' stuck at 1 (control)

Each needs a test that reaches it: a result merge that keeps its lock between
the two beats of a block while another engine offers a beat, engine choice
when engines 1 and 3 differ in free entries by four or more, reset of a
request queue that holds a request, and the queue-full flag after the write
pointer wraps. The clock gate survivor changes the gated clock only while the clock is high
and the enable latch is open, and no test shows that yet. The miss stands in tb/pending until the tests are added.
