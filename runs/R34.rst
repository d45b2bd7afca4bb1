R34: the tile's throughput with one engine, simulated
====================================================

The cycle budget's one-engine figures for typical genomic and archive text (443 and 338 symbols a
kilocycle) come from the model. R34 simulates the RTL with one engine on streams of the same
length to see what it reaches. The throughput target binds the design's two engines only, so no
figure here is held to a limit.

The run used the RTL and tile testbench of commit af41b1a, extracted into a scratch folder with
``git archive``, with ``RECURSION_ENGINES`` set to 1 in ``rtl/common/saca_pkg.sv`` and two runs
added to a copy of the testbench. The testbench's own block generators were used, and the
throughput window is the ``workload`` run's (the blocks after the first quarter, ``out_ready``
high on 95% of cycles at random, no idle ingest cycles). Each stream is 32 blocks of 1,024
symbols, so each window holds 27 blocks, 27,648 symbols. The runs were built and run with
``tb/run.sh`` (Verilator 5.046) at seeds 1 to 3, one at a time. The whole change to the scratch
copy::

    rtl/common/saca_pkg.sv:
    -  localparam int RECURSION_ENGINES = 2;
    +  localparam int RECURSION_ENGINES = 1;

    tb/saca_tile_tb.sv, after run_workload:
    +  task automatic run_stream_genomic();
    +    int blocks;
    +    blocks = 32;
    +    in_gap_percent = 0;
    +    ready_mode = 1;
    +    ready_percent = 95;
    +    for (int b = 0; b < blocks; b++)
    +      send(genomic_block(MAX_SYMBOLS, 0, rng_scenario));
    +    wait_idle();
    +    throughput_window(blocks, "stream_genomic_");
    +  endtask
    +
    +  task automatic run_stream_archive();
    +    int blocks;
    +    int tails;
    +    Block block;
    +    blocks = 32;
    +    tails = 0;
    +    in_gap_percent = 0;
    +    ready_mode = 1;
    +    ready_percent = 95;
    +    for (int b = 0; b < blocks; b++) begin
    +      block = archive_block(MAX_SYMBOLS, rng_scenario);
    +      if (block.text[MAX_SYMBOLS - 1] == 8'h00)
    +        tails++;
    +      send(block);
    +    end
    +    $display("archive blocks with a zero-padded tail: %0d of %0d", tails, blocks);
    +    wait_idle();
    +    throughput_window(blocks, "stream_archive_");
    +  endtask

    and two initial blocks that start them under +test=stream_genomic and +test=stream_archive,
    as the other runs are started

A third run of archive text without zero tails called ``archive_text(text, MAX_SYMBOLS, 0, rng)``
and ``make_block``, as ``archive_block`` does, with the tail fixed at zero.

.. list-table:: One engine, symbols per kilocycle (window cycles)
   :header-rows: 1

   * - stream
     - seed 1
     - seed 2
     - seed 3
     - model
   * - typical genomic
     - 440 (62,713)
     - 435 (63,443)
     - 442 (62,487)
     - 443 (440 to 447)
   * - archive text, the testbench's blocks (11, 16 and 12 of 32 with a zero tail)
     - 278 (99,381)
     - 310 (88,962)
     - 285 (96,830)
     - 338 (324 to 351)
   * - archive text without zero tails
     - 263 (104,969)
     - 257 (107,437)
     - 273 (101,133)
     - 338 (324 to 351)

Every run accepted and delivered its 32 blocks with results checked, every block recursed, and
the archive runs end with ``BENCH FAIL`` on the testbench's 400 floor alone, which one engine does
not have to meet. The unchanged ``workload`` run on the same copy at seed 1 gives 393, as the
verification chapter's throughput section gives.

On the testbench's typical genomic blocks the RTL with one engine comes within 2% of the model's
estimate for the model's blocks, and on the testbench's archive blocks it stays 8% to 24% below
it. On the model's own block sets it is 21% under the model on typical genomic text and 10% to 17%
under it on archive text (run R36). The testbench's generators are not the model's: its typical
genomic text has runs at 6% and no tandem repeats, and half of its archive blocks end in a zero
tail, so the comparison with the model is indicative. Run-heavy and repetitive genomic streams of
this length were not run (the ``repetitive`` run with one engine gives 240, the budget's Limits
found).
