Slot life cycle
===============

Release 1.3 could lose a carrier's close word in the estimator and wipe a
channel that software had preloaded after a disable. This record covers the
mend of both, the floorplan check's start utilization, and the new layout of
every level that ends in release 1.4. The findings are LR-1 to LR-3 of the
design review.


Lost close word
---------------

The estimator's correlator takes one gather word per cycle from four
carriers and holds one word per carrier, so it needs each lane to send at
most one word every ``FOLD`` cycles. A lane broke that rule in three ways.
After a ``tuser`` closed a slot early, the close word left the gather port
one cycle before the next slot's first word. A close word was followed one
cycle later by the disable word when a disable waited for the slot's end.
A slot's first beat that the lane held was followed by the next subcarrier
three cycles later. The correlator also served the lowest carrier first, so
a burst from lower carriers could keep a word waiting past its carrier's
next word. The next word then overwrote it.

Each lane now sends its gather words through a queue that keeps them at
least ``FOLD`` cycles apart. A word that finds the queue empty and the rate
kept leaves at once, so the timing of every existing run is unchanged. After
a close word, the next slot's first two words follow one and four cycles
later, which one entry covers at a fold of 4 and two entries at a fold of 5
or more. The correlator takes its held words oldest first, with the lowest
carrier first among words of one cycle. Every carrier's word is then taken
within three cycles, before its next word can arrive. ``est_gather`` stops
the simulation with an error on a word that arrives before the last one of
its lane was taken, and ``lane_ptrs`` on a queue overrun.

A queue of two entries at every fold placed the lane at 53.0% start
utilization (run lay9-1), over its target of 52% within one point. With one
entry at a fold of 4 the lane starts at 52.5% (lay9-2).


Wiped preload
-------------

A disable applies at the end of the open slot. The lane sent its disable
word, and cleared both of its ``loaded`` flags, only once its pipeline was
empty, which depends on the taps, the readout and ``dout_tready`` and has no
bound. The estimator cleared both of the carrier's flags on that word. A
channel loaded after the disable but before the pipeline emptied was wiped
in both, and the carrier then waited for its channel after enable.

The lane now sends its disable word when the disable applies and clears at
once the ``loaded`` flag of each parity that no slot uses. A parity still in
use is cleared as for any closed slot, once its symbols are detected. The
estimator clears each of the carrier's flags that is set when the disable
word arrives, once the carrier's pending solve is done. A channel whose load
ends later stays loaded. The lane still starts no slot before its pipeline
is empty. The design specification's software rule now asks software to
start a preload once the open slot has ended, which at full rate is one
slot after clearing enable.


Tests
-----

Both defects have a run of their own in the top-level testbench, generated
by ``model/gen_cases.py`` and given to sign-off as extra benches. early_close
runs five rounds of early slot closes on four carriers, with phases and
offsets chosen so that the old estimator loses a close word of each of
carriers 1 to 3 at offsets 0 and 1. preload disables carrier 0 in slot 1,
preloads parity 0 one slot plus 16 cycles after the write and enables the
carrier again once slot 1 has drained. The lane testbench checks the gather
spacing in every run, and its disable case gained a segment with a load
between the disable word and the end of detection.

=========== ================================================ ===========================
Run         Release 1.3 RTL (slot-life-1, lane-bench-old-1)  Release 1.4 RTL (slot-life-2,
                                                             slot-life-lane-1)
=========== ================================================ ===========================
early_close fail, cycle 18,426: carrier 3's symbol 1 differs pass, 110,415 cycles, ten
            (lost end word); cycle 22,770: carrier 1 takes   framing errors and 15
            slot C's second beat before its channel; hang    symbols on every carrier
preload     fail, cycle 100,041: the first beat after enable pass, 103,633 cycles
            held 6,336 cycles with the preload taken
lane bench  fail: rst_mid, gather word 3 cycles after the    pass, 13 of 13 items
            previous one; disable segment 1 times out
other top   pass                                             pass, cycles unchanged
runs
=========== ================================================ ===========================

The failing lines of slot-life-1::

    ERROR: run early_close cycle 18426 dout3 symbol 1 subcarrier 0: expected x0=(595,200) x1=(-594,183) ns=(0,0) last=0 user=0, got x0=(415,-516) x1=(-44,625) ns=(0,0) last=0 user=0
    ERROR: run early_close cycle 22770: carrier 1 took the second beat of slot 2 (parity 0) before its channel was loaded (lane 1, estimator 0)
    ERROR: run preload cycle 100041: carrier 0 holds the first beat of the slot after enable for 6336 cycles with its preload taken (cin0_tready 0)

At a fold of 8 both runs pass on the release 1.4 RTL, and a probe that
counted the gather queue's pushes saw 36 in early_close and never a second
entry in use (slot-life-3). Sign-off's coverage and mutation checks of the
top run the extra benches, and both passed with the new runs in
(top-cov-mut-1).


Start utilization
-----------------

The floorplan check held each partition to 52% within one point until the
estimator's tap fit grew the estimator past it, when the check was eased to
at most 60%. It holds 52% within one point again. The lane starts at 52.5%
and passes. The estimator starts at 55.7% of the 6,241.8 um2 that its
macros and halos leave free (lay9-2) and fails. Its outline was frozen with
the RTL for 3,246.3 um2 of cells, and it stands in ``signoff/pending``.

Mutants
-------

The new RTL moved sign-off's draw. On the top level the old ``disable`` run
left mutant 5 alive, which lets lane 0's disable clear a parity whose slot
is still being detected, because only carrier 3 was disabled with its
output held. The run now does the same with carrier 0 and checks that each
lane takes its parity 0 preload only once its closed slot has been
detected. Mutant 5 is caught (mut5-1, 29 of 30 and 19 of 20). The other new
survivors change no output. In the top, mutant 8 loads the gather queue's
head register while the queue is empty and unused. In the lane, mutant 24
holds ``~busy[0]`` of ``pipe_empty`` at 1, but the first slot after a
disable uses parity 0, whose start already waits for ``busy[0]``. The
stand-in prover gave no answer on mutant 24 within its 430 s budget
(mutant-proof-2), so the lane's row in ``signoff/pending`` gives the
reasoning.


Layout
------

Every level was laid out again from synthesis. Run lay9-2 was ``make
signoff`` in a clone of the mended RTL. Its partitions met their targets,
but the top's ECO ran out of rounds with one pin over its slew limit, and
sign-off failed the top's electrical check::

    fail slew/func/SS: 1 pins over; worst rebuffer6218/A 0.3663 ns (at most 0.25)

The ECO's crosstalk round had repaired setup with crosstalk counted by
inserting 1,472 buffers, whose reroute of 2,897 nets left an overflow of
465 in the channels. The router then took the 26 um net from
``load_slew8990`` to ``rebuffer6218`` in the north channel down to the south
channel and back, about 350 um. The round now skips buffering. It resized
1,377 cells and still inserted 23 buffers in one phase of the repair,
reached 0 ps with crosstalk counted, the ECO met in its fifth round with no slew or
load miss, and the top places 9,956 cells against 11,398 (work-1).

=============================== ============ ============ ============
Top level                       lay9-2       work-1       release 1.3
=============================== ============ ============ ============
Sign-off setup, hold (ps)       +51.9, +12.1 +79.2, +11.5 +56.5, +11.7
Pins over slew or load limit    1            0            0
Cells                           11,398       9,956        9,438
SLVT share                      27.0%        15.1%        14.0%
Crosstalk setup, window-based   -169.1 ps    -47.1 ps     -71.3 ps
=============================== ============ ============ ============

The work-1 layouts are the same, byte for byte, as those of release-9 and
release-10, whose three final DEF files compared equal. Sign-off runs
signoff-lane-20, signoff-est-11 and signoff-top-22 on them wrote the figures
of ``runs/signoff.csv``. The noise margins were measured again for the
masters of the new netlists (noise-2), because the glitch check found no
margin row for the lane's ``AO331x2_ASAP7_75t_R``.


Not run or open
---------------

* The ``disable`` variant in which a close word is followed one cycle later
  by the disable word is not exercised by any run.
* early_close runs at density 0 and a fold of 4 in sign-off. Its fold-8 run
  (slot-life-3) was made by hand.
* The estimator learns of a disable from the lane's disable word, a few
  cycles after it applies, so a load that ends in between is cleared in the
  estimator and kept in the lane. No run ends a load in that window.
* The integration guide's clock and flat-timing figures name runs of
  release 1.3 and were not measured again.
