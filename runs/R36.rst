R36: the tile's throughput on the budget's own block sets, simulated
====================================================================

The cycle budget's Workloads table defines typical genomic and archive text by the generators in
``model/workloads.py``, and the model's tile figures (section Tile) are for three block sets of
each, seeds 1 to 3. Run R34 simulated the RTL with one engine on the tile testbench's own
generators, which are not the model's: its typical genomic text starts a run of 3 to 9 symbols at
6% of the draws and has no tandem repeats. R36 simulates the RTL, with one engine and with the
design's two, on the model's own blocks.

The run used the RTL, testbench and model of commit 3357010 (RTL as at commit c448985), extracted
twice into a scratch folder with ``git archive``, on 2026-12-26 from 03:14 UTC. In one copy
``RECURSION_ENGINES`` was set to 1 in ``rtl/common/saca_pkg.sv``; the other kept 2. Each copy got
stream files made from ``model.workloads.blocks(workload, 32, seed)`` for seeds 1 to 3, so the
first 16 blocks of each stream are the model's own block set of that seed, and one run added to
the testbench. Each copy was built and run with ``tb/run.sh -j 6`` (Verilator 5.046), six runs a
copy, the two copies side by side. The whole change to each copy::

    rtl/common/saca_pkg.sv (the one-engine copy only):
    -  localparam int RECURSION_ENGINES = 2;
    +  localparam int RECURSION_ENGINES = 1;

    tests/cases/budget_genomic_s{1,2,3}.{in,out}.hex and budget_archive_s{1,2,3}.{in,out}.hex,
    written by this script, called once with "typical-genomic" and "budget_genomic" and once
    with "archive-text" and "budget_archive":

    import os, sys
    sys.path.insert(0, sys.argv[1])
    from model import saca_model as sm
    from model import workloads as wl
    from model.make_cases import input_beats, input_lines, output_lines, write_lines
    folder = os.path.join(sys.argv[1], "tests", "cases")
    for seed in (1, 2, 3):
        beats_in, beats_out = [], []
        for symbols in wl.blocks(WORKLOAD, 32, seed):
            beats = input_beats(symbols, None)
            beats_in += beats
            beats_out += sm.expected_egress(beats)
        name = "%s_s%d" % (PREFIX, seed)
        write_lines(os.path.join(folder, name + ".in.hex"), input_lines(beats_in), ...)
        write_lines(os.path.join(folder, name + ".out.hex"), output_lines(beats_out), ...)

    tb/saca_tile_tb.sv, after run_repetitive:
    +  task automatic run_budget_genomic();
    +    Block blocks[$];
    +    logic [64:0] file_beats[$];
    +    longint symbols;
    +    longint cycles;
    +    string stream;
    +    if (!$value$plusargs("stream=%s", stream))
    +      stream = "budget_genomic";
    +    read_stream($sformatf("%s_s%0d", stream, seed), blocks, file_beats);
    +    in_gap_percent = 0;
    +    ready_mode = 0;
    +    foreach (blocks[b])
    +      send(blocks[b]);
    +    case_beats = file_beats;
    +    wait_idle();
    +    if (case_beats.size() != 0)
    +      fail($sformatf("%0d beats of the stream never left", case_beats.size()));
    +    symbols = 0;
    +    for (int b = 9; b < 32; b++)
    +      symbols += blocks[b].text.size();
    +    cycles = deliver_cycle[31] - deliver_cycle[8];
    +    $display("egress window: %0d symbols in %0d cycles, ...", symbols, cycles, ...);
    +    $display("FIGURE budget_egress_symbols_per_kilocycle %0.1f",
    +             real'(symbols) * 1000.0 / real'(cycles));
    +    throughput_window(blocks.size(), "budget_genomic_");
    +  endtask

    and an initial block that starts it under +test=budget_genomic, as the other runs are
    started; the archive streams ran as +test=budget_genomic +stream=budget_archive

Every block is sent back to back with no idle ingest cycle, ``out_ready`` is held high
(``ready_mode`` 0), every egress beat is checked against the model's expected egress, and every
block is checked by the testbench's own reference. The figure is counted at the egress, as the
model counts its tile figure: the 23,552 symbols of blocks 10 to 32 over the cycles from the
``out_last`` beat of block 9 to that of block 32. The testbench's own window (``throughput_window``,
from the first beat of block 5 to the first beat of block 32, at the ingest) is given beside it.

.. list-table:: Symbols per kilocycle at the egress (ingest window in brackets), 900 MHz clock
   :header-rows: 1

   * - workload, engines
     - seed 1
     - seed 2
     - seed 3
     - model (section Tile)
   * - typical genomic, one engine
     - 350.8 (349)
     - 348.5 (347)
     - 351.1 (351)
     - 443 (440 to 447)
   * - typical genomic, two engines
     - 553.9 (555)
     - 557.7 (551)
     - 557.7 (557)
     - 581 (578 to 582)
   * - archive text, one engine
     - 302.7 (309)
     - 299.8 (290)
     - 279.3 (281)
     - 338 (324 to 351)
   * - archive text, two engines
     - 498.8 (492)
     - 470.1 (474)
     - 469.3 (472)
     - 477 (469 to 484)

Egress windows in cycles: typical genomic 67,132 / 67,587 / 67,078 with one engine and 42,519 /
42,229 / 42,230 with two; archive text 77,817 / 78,564 / 84,339 with one engine and 47,222 /
50,105 / 50,190 with two.

Every run accepted and delivered its 32 blocks with every beat and result checked, and in every
run all 32 blocks repeat LMS names and use the recursion partition. The one-engine runs end with
``BENCH FAIL`` on the testbench's 400 floor alone (``the tile takes fewer than 400 symbols a
kilocycle``), which one engine does not have to meet; the two-engine runs pass.

With one engine the RTL is 21% under the model on typical genomic text (350.1 mean against 443)
and 10% to 17% under it on archive text (293.9 mean against 338). With two engines it is 4% under
the model on typical genomic text and within the model's spread on archive text. The cause of the
one-engine gap to the model was not looked into. No target changes: one engine has none, and two
engines take at least 469 symbols a kilocycle on both workloads, above the 400 that bind them.
