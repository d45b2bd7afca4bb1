R27: the register-port change as a metal-only patch of release 1.3
==================================================================

R27 is the work behind release 1.4: ``STATUS`` bit 24 ``IDLE`` and ``ID`` 0x5ACA0101 in the RTL,
the specification and the tile's testbench, and the patch that makes the change on spare cells of
release 1.3's base tile in both grades, with the partitions and the base layers as released. The
release's own run is R28.

.. list-table:: Commits
   :header-rows: 1

   * - commit
     - change
   * - b7155d9
     - RTL: the register core reads ``IDLE`` and the new ``ID``; the dispatch passes ``taken`` on;
       the interface specification gives the read's sampling edge and the exact rule
   * - 0248bd2
     - the tile bench checks ``IDLE`` on every ``STATUS`` read against a reference of the port
       events, and reads ``ID``
   * - a6220f7, 029faad
     - ``make start``, the mapping, the patch stage, the frozen table and the spare report's used
       spares
   * - 112daa9
     - the list of nets that the patch routed again

The start
---------

``make start`` and ``make GRADE=1ghz start`` rebuilt release 1.3 from commit ed91624 in
``build/start/tree`` at 8 and 4 threads, each in about seven minutes, and every level's final
netlist, DEF and GDS matched run R26's SHA-256 (nine files a grade, ``build/start/check.txt``)::

    start: build/saca_tile/final.v: OK
    start: build/saca_tile/final.def: OK
    start: build/saca_tile/final.gds: OK

The target was seen failing twice:

- With a copy of R26's record in which one digit of the 900 MHz tile's ``final.def`` checksum was
  changed (``START_RECORD``), the rebuild ran to its end and stopped at the check::

      build/saca_tile/final.def: FAILED
      sha256sum: WARNING: 1 computed checksum did NOT match
      START FAIL: the rebuilt release 1.3 differs from build/startfail-sum/R26_altered.rst

  A first try of this case ran with ``BUILD`` set on the command line, which make also passes on
  in the environment, so the old tree built into that folder name and the check found no files.
  It failed for the wrong reason; commit 029faad gives the rebuild ``BUILD=build``, and the case
  above was run after it.
- In a clone of depth one, whose history holds only its own commit::

      START FAIL: commit ed91624b2d85599c64637c999adf2a8d69c2d247 of release 1.3 is not in this repository's history

The mapping
-----------

Release 1.3's paper mapping (run R26) built the two address decodes from the front end's address
registers, up to 272 um away, and needed 25 gates. The netlist already holds those decodes next to
the read multiplexer: simulating the cells ahead of the answer register with their Liberty
functions finds nets equal to not-access (three buffered copies in each grade), not-ID and
not-STATUS, so the patch is 13 gates (the spares chapter of the specification lists them). The
mapping's own function check was seen failing on a gate list with the ``busy`` gate made a NOR2
(``PATCH FAIL: the gate list is not the change``).

Two attempts did not hold timing, both judged on the patch stage's routed and extracted database:

.. list-table:: 900 MHz base, worst slack after the patch (ps)
   :header-rows: 1

   * - attempt
     - clock group (base 127.2)
     - register crossing to ``answer_data[0]`` (base: every crossing 258.9 or more)
   * - idle terms taken at each flip-flop's ``QN``, spares only from the ``regmux`` clusters
     - 61.5
     - 89.0 
   * - idle terms taken from the nearest copy in each flip-flop's buffer tree
     - 127.1
     - 90.6
   * - the last gates free to take the cluster next to their flip-flop
     - 127.1
     - 249.1

In the first attempt ``block_taken``'s ``QN``, which drives a buffer into the 32-bit ``BLOCKS_IN``
counter, gained an 88 um wire, and the counter's carry path lost 65.7 ps. Taking each idle term
from the copy in its buffer tree nearest the spare moved that load to a buffered branch of the
register core. The two answer bits' flip-flops stand 53 to 105 um from the ``regmux`` clusters, so
the old next-state nets, driven by an ``INVx1``, ran 56 um to the OR gate and the gate's output
62 um back, and the crossing path took 968.0 ps against 1,058.7 ps allowed. A spare outside the ``regmux`` clusters now
needs to save 20 um of wire to be taken: the two OR gates went to the clusters ``c19`` (2.9 um from
``answer_data[0]``) and ``egress`` (5.8 um from ``answer_data[24]``), and the idle pairs of the
dispatch's registers to ``c19``.

The patch stage
---------------

On the start's database in both grades (``make route-saca_tile``, 900 MHz at 8 threads, 1 GHz at
4), the stage connected the 13 spares, moved the two ``D`` pins, routed the 38 touched nets
again and wrote the final files in under a minute. The detailed router left no violation, the
antenna check found none, and no slew, capacitance or fanout limit broke, so no spare buffer was
needed.

.. list-table:: Patch stage (ps, the stage's own extraction)
   :header-rows: 1

   * - grade
     - setup before, after
     - hold before, after
     - nets touched
     - nets routed again in all
   * - 900 MHz
     - 127.2, 127.1
     - 20.8, 20.8
     - 38
     - 40 (``_2701_``, ``net1309``)
   * - 1 GHz
     - 42.5, 42.6
     - 20.8, 20.8
     - 38
     - 43 (``_1923_``, ``_1926_``, ``net2057``, ``net2101``, ``net2159``)

``signoff run CONFIG --only frozen,equiv,rtl,structure`` on both patched bases passed every item:
the frozen check of base layers, pins and outline against the start with 0 cells added, removed,
resized or moved and ``nets_rerouted`` 40 (900 MHz) and 43 (1 GHz); equivalence with the changed
RTL's synthesized netlist; and the register comparison with the changed RTL. Both second revisions,
derived again from the patched bases, passed the pin comparison and ``--only frozen,slack,electrical``
(900 MHz setup +130.9 ps, hold +17.2 ps; 1 GHz +36.5 ps and +20.2 ps). The spare report names the 13
used spares in both revisions and passes.

The testbench
-------------

The bench's reference takes only the port events (accepted beats with ``in_last``, ``out_last``
transfers, core resets). Each ``STATUS`` read whose sampling edge is defined is checked at that
edge; a read raised early or near a reset is checked over every edge that it could have sampled,
and passes only where the reference gives one value there. The registers run sweeps the sampling
edge over E0-1 to E0+8 after a one-beat block and an empty block, each lane alone through
``CONTROL``, the first and the last beat of a five-beat block, four blocks back to back, L-2 to L+5
about the last ``out_last`` beat, two blocks held with the first leaving, a new block accepted while
another leaves, every lane busy with eight blocks held, and a core reset with a block in flight.
The RTL read low from E0+1 and high at E0, low up to L+2 and high from L+3, as specified. The check
was seen failing on a reference shifted by one edge at the ``out_last`` side (8 errors) and at the
acceptance edge (5 errors).

The sign-off command allows twelve bench runs, and the design description has twelve, so the sweep
is part of the registers run rather than a run of its own. Sign-off's lock, design, bench and
coverage items passed (lines 99.491%, branches 99.108%). Its bench note says that the runs took
55 s, over the 40 s after which gatesim and mutants slow down; the sweep adds about 1.7 s.

Not covered: the bench takes the sampling edge as the third ``clk`` edge after the request, as a
zero-delay simulation gives it, and never the fourth that silicon allows; no read is placed on
purpose within 20 ps of a coincidence of the two clocks' edges; reads around a core reset are
checked only after the release.

Mutants
-------

``signoff run signoff/saca_tile.toml --only mutants -j 6`` on the changed RTL (1,182 s) drew the
same mutants as before and caught 24 of 30 (bar 26) and 16 of 20 in control logic (bar 14), one
more set aside as equivalent in each draw. The six survivors are those of ``tb/pending``'s row,
which gives each one's reason; the bench's new ``IDLE`` checks reach none of them, since each
changes internal state that no port shows.
