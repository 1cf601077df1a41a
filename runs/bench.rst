.. ----------------------------------------------------------------------
.. bench.rst  Testbench figures, coverage and mutants
.. ----------------------------------------------------------------------

===========================================
Bench, coverage and mutant runs
===========================================

1 What was run
==============

``signoff run signoff/mfmv_top.toml --only design,bench,coverage,mutants``
and the same for ``mfmv_slice``, whose bench is the top's with the slices
tested where they stand. The twelve runs of the bench play the cases that
model/make_cases.py writes into tests/cases, and check every field read,
scan read, saved group, segment length and descriptor against the reference
model.

2 Mutants
=========

The first mutant run at the top missed the bar::

    FAIL  mutants      1 of 2 items passed, 667 s
            fail all: 70 % (at least 85), 21 of 30 caught (2 others proved equivalent, 1 set aside)

Its survivors were a receiving slice's ``cfg_cols`` check with eastward
motion past a frame edge, a bank write queue's deeper entries, the edge rank
compare between different source rows, two crossbar arbiter mutants, the
context port's write during a scan read, and a window bank written on every
access. New cases (``edges``, ``banks``, ``late``, ``late0``, ``contend``)
aim at each of them, and the bench now checks band opening against every
neighbour's last source beat. The run after them passed both bars: 26 of 30
over all modules, 18 of 20 in control logic. The slice's own run passed too.

The survivors left, and why no test at the ports catches them:

* A window bank written on every access: the extra write hits the word just
  read, which nothing reads again before the half is reloaded.
* The inverted clock of the field's valid-bit gate: the bits update half a
  cycle early, and no read meets a write or a clear of the same position.
* A bank write queue's deeper entries: at one lane a bank queue never holds
  more than one entry, so its deeper entries and full logic never act. This
  is a weakness of the design at ``LANES`` = 1 (area spent on depth that only
  more lanes use).
* A valid bit set from an empty bank queue's head: the head names a position
  without writing it only when the queue is empty, and then holds a
  never-written entry's power-up value.
* The lanes' table busy flag: it matters only when a stall holds a record at
  the table read while its source half is released and reloaded; no case
  built so far reaches this, so it is an open gap in the bench.
* The write-back band counter with saving off delays ``done`` by under 64
  cycles; the specification sets no bound on when ``done`` rises.
* At the slice level: the decompressor's oldest-source flag, a bank queue's
  empty term in ``idle``, the lanes' busy term in ``idle``, one bit of a
  parsed index entry, and the decompressor's zero-mask skip.

3 Coverage
==========

Over the twelve runs: 98.78% of lines and 95.53% of branches, against a bar
of 90%. The bench's twelve runs take 19.3 s of processor time together.
