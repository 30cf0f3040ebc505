=============================================
DRC with the kit's extra rules on r13's GDS
=============================================

1. Setup
========

``signoff run signoff/drc_extra.toml --only drc -D flow=<r13 build> -j 2``
on r13's GDS (with the platform's metal fill, which the flow no longer
adds), started at 11:24 UTC beside other runs, patience 8 (eight hours a
deck). The main sign-off of r13 ran the same GDS without the extra rules.

2. Decks
========

The table gives each deck's time as KLayout logged it, and its markers.

======================================  ============  ========  ============
Deck                                    Run           Time      Markers
======================================  ============  ========  ============
Front end (main), tiled                 r13 sign-off  --        0
Back end (main), tiled                  r13 sign-off  --        0
Wells (main), tiled                     r13 sign-off  --        0
Front end, run with the extra rules     extra         558 s     0
Back end, run with the extra rules      extra         445 s     0
Wells, run with the extra rules         extra         581 s     0
Extra rules (sg13g2_maximal), flat,     extra         not       --
one thread                                            finished
======================================  ============  ========  ============

r13's whole main DRC group took 19 minutes (1,132 s from the start of its
sign-off run, LVS and the rest running beside it). The extra-rule deck runs
flat on one thread; it writes no log (``log=/dev/null``) and had not
finished after 2 hours 43 minutes, when it was stopped by hand to free the
machine for r17. On r11 the same rules, split differently, left two decks
unfinished after 180 minutes (latch-up LU.c and LU.c1, and one of 179 extra
rules), while four others finished clean.

3. Decision
===========

The extra rules cannot finish within a session, so ``signoff/vdp.toml``
follows the release bar of an IHP block over 10,000 cells
(``extra_rules = false``) with a patience of 2, which covers the main decks
four times. The extra rules remain unchecked on every run, r11's four
finished decks aside; ``signoff/drc_extra.toml`` keeps the run for a machine
that can give it a day. Density is not checked in the block: it carries no
fill, and the chip checks density over the whole die after its fill.

4. r21's GDS
============

``signoff run signoff/drc_extra.toml --only drc -j 2`` on r21's GDS, started
at 22:37 UTC beside the routing runs of r22 to r24. The split decks with the
extra rules ended clean:

======================================  ============  ========
Deck                                    Time          Markers
======================================  ============  ========
Wells, run with the extra rules         9 minutes     0
Front end, run with the extra rules     7 minutes     0
Back end, run with the extra rules      7 minutes     0
Extra rules (sg13g2_maximal), flat,     not finished  --
one thread                              after 3 h 38
======================================  ============  ========

The flat deck had used one core for 3 hours 38 minutes at 02:19 UTC and
was left running; its result is not part of any record.

5. r37's GDS
============

r37 rebuilt release 1.2 (r35) exactly, so its GDS stands for r35's.
``signoff run signoff/drc_extra.toml --only drc -D flow=<r37 build> -j 2``
started at 14:26 UTC beside the routing run of r41 and placement trials,
on a machine loaded to about 24 threads for part of the time. The split
decks ran one after another, two threads each, and ended clean:

======================================  ============  ========
Deck                                    Time          Markers
======================================  ============  ========
Wells, run with the extra rules         910 s         0
Front end, run with the extra rules     924 s         0
Back end, run with the extra rules      856 s         0
Extra rules (sg13g2_maximal), flat,     see below     --
one thread
======================================  ============  ========

The flat deck started at 14:28 UTC with the split decks and writes no log.
It had not finished after 3 hours 21 minutes on one thread, when it was
stopped at 17:50 UTC to free the machine; the flat extra rules remain
unchecked on every GDS.

On r41's GDS a run at ``-j 8`` split the extra deck into parts of its own
(``extra0`` to ``extra4`` were seen) rather than running the three split
decks; none had finished after 20 minutes, and it was stopped. At ``-j 2``,
started at 17:54 UTC on a machine with no other run, the split decks ended
clean:

======================================  ============  ========
Deck                                    Time          Markers
======================================  ============  ========
Wells, run with the extra rules         593 s         0
Front end, run with the extra rules     566 s         0
Back end, run with the extra rules      486 s         0
Extra rules (sg13g2_maximal), flat,     stopped       --
one thread                              after 33 min
======================================  ============  ========

On r46's GDS (release 1.4), ``signoff run signoff/drc_extra.toml --only drc
-j 2 -D flow=...`` ran beside the routing stage of r47 and ended clean on
the split decks; the flat deck was stopped to free the machine:

======================================  ============  ========
Deck                                    Time          Markers
======================================  ============  ========
Wells, run with the extra rules         855 s         0
Front end, run with the extra rules     926 s         0
Back end, run with the extra rules      790 s         0
Extra rules (sg13g2_maximal), flat,     stopped       --
one thread                              after 44 min
======================================  ============  ========

On r48's GDS (release 1.4, a clean build equal to r47), ``signoff run
signoff/drc_extra.toml --only drc -j 2 -D flow=...`` started at 04:52 UTC
beside r48's own sign-off and the routing ECO of r50 and ended clean on the
split decks, one after another; the flat deck was stopped to free the
machine:

======================================  ============  ========
Deck                                    Time          Markers
======================================  ============  ========
Wells, run with the extra rules         811 s         0
Front end, run with the extra rules     799 s         0
Back end, run with the extra rules      651 s         0
Extra rules (sg13g2_maximal), flat,     stopped       --
one thread                              after 44 min
======================================  ============  ========

On r54's GDS (release 1.5, equal to r55's but for the header dates),
``signoff run signoff/drc_extra.toml --only drc -j 2 --out <own folder>``
in r54's build folder started at 02:55 UTC beside r55's sign-off and
r56's routing. The split decks ran one after another and ended clean, with
no item in their marker databases; the flat deck started at 03:02 UTC and
had written no result when this record was made, after 3 hours 15 minutes:

======================================  ============  ========
Deck                                    Time          Markers
======================================  ============  ========
Wells, run with the extra rules         873 s         0
Front end, run with the extra rules     844 s         0
Back end, run with the extra rules      788 s         0
Extra rules (sg13g2_maximal), flat,     not finished  --
one thread                              after 3 h 15
======================================  ============  ========

On r55's GDS (release 1.5 rebuilt, equal to r54's but for the header
dates), ``signoff run signoff/drc_extra.toml --only drc -j 2 --out <own
folder>`` in r55's build folder started at 07:19 UTC beside r57's
``make signoff``. The split decks again ended clean, one after another
(times from their files); the flat deck started at 07:27 UTC and had
written no result at 13:25 UTC, after 5 hours 58 minutes, and runs until
the machine's session ends:

======================================  ============  ========
Deck                                    Time          Markers
======================================  ============  ========
Wells, run with the extra rules         889 s         0
Front end, run with the extra rules     861 s         0
Back end, run with the extra rules      843 s         0
Extra rules (sg13g2_maximal), flat,     not finished  --
one thread                              after 5 h 58
======================================  ============  ========
