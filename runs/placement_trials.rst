Placement trials of the instrument and permission tables
========================================================

A record can stand in one of four slots, one in each way of the bank that
the hash of its key names. Way 0 is read at the bucket and ways 1 to 3 at the
bucket XOR their own offset hash, as the interface specification states in
section Hashes and ways. The earlier plan read all four ways at one bucket and
kept at most three records live in one version of a bucket. The trials place
records under both schemes with the model's hash masks and test the figures of
rule 5 in the interface specification, section Software rules (4,096 records
live in one version of a table and 1,024 replacements staged in an epoch).

Run
---

The trials ran with ``NUM_SEGMENTS`` at 64, 50 seeds and two processes::

   python3 tests/cases/gen_symbols.py
   python3 model/placement.py --seeds 50
   python3 model/placement.py --seeds 50 --live 2048
   python3 model/placement.py --seeds 50 --live 1024

Each instrument list holds 12,000 symbols written by ``gen_symbols.py``.
Symbols are packed with the first character in bits 63:56 and padded with
spaces. Packing them the other way round, or padding with zero bytes, moved
the per-way figures by less than 3%.

.. list-table::
   :header-rows: 1

   * - list
     - rule
   * - equities
     - tickers of 1 to 4 capitals, some with share classes (``.A``, ``.B``),
       unit, warrant and right suffixes or a fifth letter
   * - options
     - roots of 1 to 3 capitals with a year digit, a month code (A to L calls,
       M to X puts) and a strike letter, in chains of contiguous strikes
   * - futures
     - roots of 1 to 3 capitals with month codes and 1- or 2-digit years, and
       calendar spreads that fit 8 bytes
   * - numeric
     - 4- to 6-digit codes in dense runs

Permission keys are ``{segment, firm}`` pairs over all 64 segments, for 400
firms numbered 1 to 400 (sequential), for 400 random 16-bit firm numbers
(scattered), and for firms 1 to 128 (dense, 8,192 keys, one for every slot).

Each seed shuffles the list and places records until the first that does not
fit. Under the earlier plan that is the fourth live record of a bucket. With
per-way indices, a record that finds its four slots taken is placed by moving
others along the shortest chain, with the search bounded at 4,000 slots. The
occupancy test places 4,096 records and then 1,024 second copies of placed
keys, all with moves.

Rules 1, 2 and 4 allow no slot that is live in the current version to be freed
during an epoch. A replacement can therefore be staged only in a slot that is
free in both versions among the three other slots of its key. The epoch test
places 4,096 live records, asks for 1,024 replacements, stages as many as a
matching allows, moves one record aside for each of the rest, and repeats
after every flip until all are staged.

Results
-------

.. list-table:: Records placed before the first failure, minimum and median
   over 50 seeds
   :header-rows: 1

   * - table
     - list
     - earlier plan
     - per-way indices
     - 4,096 live and 1,024 staged placed
   * - instrument
     - equities
     - 225 / 652
     - 7,505 / 7,682
     - 50 of 50
   * - instrument
     - options
     - 279 / 641
     - 7,396 / 7,656
     - 50 of 50
   * - instrument
     - futures
     - 396 / 683
     - 7,393 / 7,722
     - 50 of 50
   * - instrument
     - numeric
     - 255 / 759
     - 7,581 / 7,840
     - 50 of 50
   * - permission
     - sequential
     - 252 / 699
     - 7,444 / 7,818
     - 50 of 50
   * - permission
     - scattered
     - 272 / 702
     - 7,401 / 7,688
     - 50 of 50
   * - permission
     - dense
     - 122 / 478
     - 6,777 / 6,970
     - 50 of 50

.. list-table:: Replacements of 1,024 records under the epoch rules, worst
   case over 50 seeds and every list
   :header-rows: 1

   * - live records
     - live records with no free slot of their own
     - staged in the first epoch
     - epochs to stage all
   * - 4,096
     - 554 (13.5%)
     - 823
     - 4
   * - 2,048
     - 15
     - 1,006
     - 3
   * - 1,024
     - 2
     - 1,022
     - 2

Each replacement left over takes one move an epoch, so no epoch stages more than
1,024 writes. At 4,096 live records the busiest epoch staged 988.

Capacity
--------

The earlier plan failed after 122 to 396 records in the worst case, so its
figure of 6,144 records a version was never reachable. With per-way indices
every list placed at least 6,777 records (83% of 8,192), and 4,096 live
records with 1,024 staged copies placed in every one of 350 trials. As an
occupancy figure, rule 5 holds with a wide margin.

The trials do not support 1,024 replacements staged in one epoch at 4,096 live
records. Up to 554 live records had all three other slots live, and a
replacement of any of them cannot be staged until a move (rule 4) has freed a
slot, which takes an epoch for each step of the chain. The figures that the
trials support are 4,096 records live and at most 1,024 staged writes an
epoch, of which at least 823 replacements (80%) are staged in the epoch in
which they are asked for and the rest within four epochs. No live count tried
made every replacement stage in its first epoch, because a single record can
be blocked at any load. The specification has not been changed.

Not checked
-----------

The trials use the model's hashes, not the RTL's. The placement does not try
to keep a free slot beside each live record, which could lower the share of
blocked records. The epoch test does not count the reserved slots taken by the
rule 1 and rule 3 rewrites. The permission key sets are synthetic.
