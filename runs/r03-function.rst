Run r03: bench, coverage and mutants at both levels
===================================================

``signoff run --only lock,design,bench,coverage,mutants`` was run on both configurations (4 cores), on commits
0039bc3 to b044303.

.. list-table::
   :header-rows: 1

   * - Check
     - ``burin_bm``
     - ``bm_bank``
   * - bench
     - 12 runs pass, 40 s in signoff's build
     - 1 run passes
   * - coverage
     - pass (59 s)
     - pass (21 s)
   * - mutants, all modules
     - 24 of 30 (fail, 26 needed), 754 s; 23 of 30 after commit 039e594
     - 27 of 30 (pass), 84 s
   * - mutants, control logic
     - 18 of 20 (pass)
     - 18 of 20 (pass)

The first top-level draw caught 22 of 30. Runs 11 (``exhaust``) and 12 (``models``) caught two more, USAGE of TX ring
25 and the second entry of a bank's link read queue. The second catch depended on the exact timing of one seed: once
the AHB request fields gained a capture register (commit 039e594) the same draw caught 23 of 30, with the link read
queue mutant surviving again. The other six survivors at the top lie in the bank's forwarding
path, free hold, deep read queues and one write credit count. A probe copy of the bench, never committed, counted over
all twelve runs no read that met a queued write and no free held by the free hold. The allocator spreads every packet
over the four banks, and four read credits per reader per bank keep a read from reaching a bank before its write has
been granted. These mutants are therefore caught at the bank level, where the bank's own bench drives the pins
directly, and stay open at the top (``signoff/pending``).

The bank's bench first caught 24 of 30. Exact free-credit timing, contention on both halves and double link writes
brought it to 27. Its three survivors need a read queue of four entries or a link write into a full link queue, which
the partition's credit and rate rules forbid.

The bench found one RTL fault on its first run: the write engine read ``ring`` on every beat, so noise on ``ring`` after
``sop`` broke the usage counters (``packets queued below zero`` assertion). It now keeps the first beat's ring.
