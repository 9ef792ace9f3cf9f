Ordering protocol
=================

Every frame start takes a sequence number, and every sequence number leaves as
exactly one result, normal or error-tagged, in sequence order. This part of the
specification states the rules that keep that promise through refusals, errors
and domain resets, and the model check that supports them. The model is
``model/ordering/ordering.m`` and ``make model`` runs it.

Sequence block
--------------

The sequence counter, the open-frame register and the 64-entry sequence queue
sit in core_clk and are cleared by the board reset only. Every sequence number
that has not left as a complete result on the link is held either in the
open-frame register or in one queue entry.

===================  ==========================================================
Holder               Contents
===================  ==========================================================
open-frame register  sequence number, accepted or refused, buffer half and slot
                     of an accepted frame, tag once a good header has arrived
report entry         sequence number, tag and slot of a frame whose CRC matched
error entry          first sequence number, count, status, tag valid and tag
===================  ==========================================================

A frame start opens the frame in the register, and the frame is accepted when
a report buffer half and a pair-list slot are both free. The entry is pushed
once the frame's outcome is known: at the CRC word for a report or a CRC error,
at a failed header, at the header of a refused frame, or when a sync word or a
clock stop cuts the frame. A junk run is pushed at its first word. Entries are
therefore pushed in sequence order, and a merge always joins consecutive
sequence numbers.

The sequencer issues the oldest entry that has not been issued. An error entry
is issued at once. A report entry waits until its slot's pair list is complete
or its slot is marked lost, and then leaves as a normal result or with status
6. The slot is freed when the entry is issued. An entry leaves the queue only
when the transmitter has sent the last word of its result, so that a core
reset can send it again.

Merging
~~~~~~~

An error with an invalid tag merges into the newest entry whenever that entry
is an error with an invalid tag that has not been issued. An error with a valid
tag merges only into a full queue, and only into a newest entry that is an
error of the same status, has not been issued, and ends at the preceding tag.
A merge never joins a report entry or an issued entry. The queue counts up to
65,535 reports in an entry and splits it into results of at most 2,047.

With these rules a paced sender never fills the queue, so no tag is ever lost.
The oldest entry leaves within 1 ms of the last word of its frame, and every
other entry belongs to a later frame start. The window therefore spans at most
the longest frame plus 1 ms, and with the sender's clock up to 100 ppm fast it
holds the following number of frame starts.

============================  ==================  ==================
Figure                        32-element          64-element
============================  ==================  ==================
longest frame on the link     27.2 us             54.3 us
window                        1,027.2 us          1,054.3 us
shortest frame interval       83.325 us           166.65 us
frame starts in the window    13                  7
tagged entries, at most       13                  7
untagged entries, at most     14                  8
issued entries, at most       3                   3
entries, at most              30                  18
============================  ==================  ==================

Untagged entries are never adjacent among the entries not yet issued, so there
is at most one before, between and after the tagged ones. Issued entries are
the result being assembled and the two held by the result buffer. Junk runs
cannot add entries, because they join an untagged entry, and the count cannot
saturate, because the window holds at most 16,194 runs of one word and one idle
word.

A sender that breaks pacing can still fill the queue. A frame is accepted only
while the queue has room for its own entry and one error behind it, so the
newest entry of a full queue is always an error, and an error that finds no
like entry to join merges into it all the same with its tag cleared.

The design decides on a registered count that lags the queue by up to two
pushes, a junk word that cuts an open payload and the sync word behind it. It
therefore accepts a frame while that count shows at least four free entries.
A frame is always accepted with four or more entries free, always refused with
fewer than two, and either accepted or refused with two or three, depending on
the pushes in flight. The rule above holds in every case.

The design also merges only into an entry that waits behind an older entry not
yet issued, because the sequencer reads the oldest waiting entry a few cycles
late and may already be issuing it. An error pushed while the newest entry is
the oldest waiting one therefore takes an entry of its own, so the oldest
waiting entry can have an untagged entry beside it, and the untagged entries
and all entries of the table above can each be one more (15 and 31, 9 and 19).
Only a full queue needs a merge, and the newest entry of a full queue waits
behind at least 60 others, so every error still finds its place.

Domain resets
~~~~~~~~~~~~~

================  =============================================================
Domain in reset   What the ordering logic does
================  =============================================================
ingress           The ingress is closed. The receiver takes every word before
                  the cut and then a STOP word, so an open frame is pushed with
                  status 3.
core              An open frame with its header is pushed with status 6 and
                  its tag. An open frame without its header stays open, loses
                  its buffer half and slot, and is pushed with status 6 when
                  its header, a cut or the STOP word arrives, with the tag of
                  a good header. The ingress is closed, and the receiver keeps
                  taking words while the core is in reset. A frame start
                  before the cut opens a frame that is treated in the same way,
                  and a junk run is pushed with status 7. Every report entry
                  becomes an error entry with status 6 and its tag, and every
                  issued entry is issued again. The buffer halves, slots and
                  reorder table are cleared.
engine            When the core side first sees the flush of either engine-side
                  FIFO, it flushes the other from its side and marks every slot
                  whose first grid word has been written and whose pair list is
                  not complete as lost. The transforms drop a report whose grid
                  has started.
================  =============================================================

The elastic FIFO is flushed only at the end of a close, after every word
before the cut has been taken, so no frame start before the cut is lost. After
the flush the framer passes no word until the link has aligned again on idle
words, so the core never receives the rest of a frame that the cut divided. A
frame that starts after the cut gets no sequence number, because it never
reaches the sequence block, and the precoder sees the gap in the report tags.

The model below closes the ingress as the design does. A reset stops the
framer, the receiver takes the words left in the elastic FIFO and then the STOP
word, and only then is the FIFO flushed. The bit-level rule for the cut word
is not modelled, and the unit testbench of the links covers it.

Model
-----

The model holds one message per event and no time. The sender and framer
produce receive words (sync, good or bad header, CRC word with the payload,
junk), the elastic FIFO carries them to the receiver, and the transforms,
grid pool, engines, reorder table, sequencer and result queue follow the rules
above. Each asynchronous FIFO is a channel whose flush is requested by one
side, seen by the other, and acknowledged once both domains are out of reset.
The side that has not yet seen a flush can still read words written before it
and write words that the flush will clear. The two engine-side FIFOs share one
flush, as the rule above makes them behave, except in the configuration that
checks the earlier rule. A message that a state does not
expect is an error.

======================================  ==========  ==========
Part                                    Model       Design
======================================  ==========  ==========
report buffer halves                    2           2
pair-list slots                         2           16
grids                                   2           4
engines                                 2           3
FIFO depth, words                       1           more
words per frame                         3           771 or more
words per grid or pair list             2           more
result queue                            2           2
sequence queue entries                  6           64
sequence numbers waiting for results    2 to 4      30 at most
resets in one run                       2           any
======================================  ==========  ==========

Pacing is modelled as a limit on sequence numbers that wait for their results.
A report tag is reduced to one mark that the checker gives to a single frame of
its choice, and the mark travels with the frame's data through buffer, grid,
engine and pair list. A swap of two reports' data is caught whichever of them
carries the mark.

=========  ====================================================================
Property   Check
=========  ====================================================================
ownership  A slot is held by the open frame or by one report entry and by
           nothing else. A buffer half belongs to one frame whose slot is
           receiving or waiting. While the engine FIFOs are open, a slot whose
           grid has started is named by exactly one grid FIFO word, grid or
           pair-list word, and every grid carries the data of its slot's owner.
data       A normal result carries the marked pair list exactly when its report
           is marked, and a valid tag is the tag of every report it covers.
order      Each result starts at the oldest sequence number still waiting and
           covers only numbers that were given. An untagged result covers no
           report whose header arrived.
deadlock   The checker can stop the sender and the resets at any state. From
           then on a state with nothing left to do must have answered every
           sequence number, otherwise it is reported as a deadlock.
=========  ====================================================================

Runs
~~~~

Each configuration is a copy of the model with some constants changed. The run
script builds it with rumur, compiles it with ``cc -O2 -mcx16`` and runs it on
two threads with a limit of 900 s, because beside the other runs of
``make full`` the core reset configuration takes up to twice its time alone
(217 s in release 2.1) and more than 300 s at a lower priority. A
configuration passes only if the checker reports no error. The six configurations with earlier rules must report the
named error instead.

Every configuration has two slots and FIFOs one word deep. The figures below
come from one run of ``model/ordering/run.sh`` on two threads. A
configuration that must fail stops at its first counterexample, so its state
count depends on the thread schedule.

========================  ========================  =========  ==========  ======  =====================================================
Configuration             Resets                    In flight  States      Time    Outcome
========================  ========================  =========  ==========  ======  =====================================================
nominal                   none                      4          4,755,328   61 s    no error
ingress_reset             ingress, two held         3          4,348,122   63 s    no error
core_reset                core, one held            3          10,053,492  121 s   no error
engine_reset              engine, two held          3          2,056,074   23 s    no error
mixed_resets              any domain, two pulses    2          3,440,250   43 s    no error
table_by_sequence         none                      3          7,200       0 s     reorder table entry shared by two reports
merge_as_written          none, queue of 3          4          9,359       0 s     merged error hides the tag of a failed report
open_frame_in_receiver    core, one held            3          29,315      1 s     result out of sequence order
framer_keeps_alignment    core, one held            3          1,523       0 s     receiver idle: unexpected word
separate_engine_flushes   engine, one held          3          75,837      0 s     table: pair list for a slot that does not wait for one
flush_at_once             ingress, two held         3          1,575       0 s     frame start without a sequence number
========================  ========================  =========  ==========  ======  =====================================================

The in-flight column is the pacing limit on sequence numbers waiting for their
results. The core reset configuration holds one reset, because two took longer
than 300 s alone at this size, and the mixed configuration was cut to two sequence
numbers for the same reason.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The model has no clock, so it says nothing about latency, rates or the cycle
after a reset ends, and a reset lasts for any number of steps. The ingress
close is a state in which the framer passes no word and the receiver takes the
words left in the FIFO. Which word is the last before the cut, the clock stop
and the copy of the held rx_clk registers are not modelled, and the link unit
testbench covers them. The framer_keeps_alignment configuration keeps the
earlier flush, and the check that a flush clears no frame start is off in it,
so that its own failure shows. The mixed
configuration uses single-step resets, and no run holds more than two resets.
Size errors and unknown size codes are not modelled, because they take the
same path as CRC and header errors. Tagged errors never merge in the model,
because a mark cannot tell consecutive tags and the model's queue never fills
under its pacing limit. The register bus, the bus and board resets, the
result link's framing and the split of long merged entries are left out.

Findings and decisions
----------------------

Six earlier rules fail in the model. Each is kept behind a constant, and its
configuration must report the failure named in the runs table.

===========================  ==================================================
Configuration                Earlier rule and its failure
===========================  ==================================================
table_by_sequence            The reorder table is indexed by sequence number.
                             Error results take sequence numbers but no table
                             entry, so the next accepted report lands on the
                             entry of a report still in flight.
merge_as_written             Errors merge only into a full queue. Junk runs
                             fill it one entry each, and the next CRC error is
                             merged into an untagged entry and loses its tag.
open_frame_in_receiver       The open frame is held by the receiver. A core
                             reset clears it, its sequence number never gets a
                             result, and the next result leaves out of order.
framer_keeps_alignment       The framer keeps its place across a flush that
                             the core requested. The header of a frame whose
                             sync word was flushed reaches an idle receiver.
separate_engine_flushes      The core marks slots lost when the grid FIFO
                             flush arrives and handles the pair-list FIFO
                             flush on its own. A pair list written before the
                             engine reset is then read for a lost slot.
flush_at_once                An ingress or core reset flushes the elastic FIFO
                             at once. A sync word in the FIFO is cleared and
                             its frame gets no sequence number.
===========================  ==================================================

The rule that merged only into a full queue also has no answer when the newest
entry of a full queue is a report, because a report cannot be merged into. The
acceptance limit above removes that case.

Two further rules follow from the model's structure, and every configuration
passes with them. A merge joins only the newest entry, because any other entry
would cover sequence numbers that belong to later entries. An entry leaves the
queue only when its result has left the link, so a result cut by a core reset
is sent again and no result is sent twice.

Cases for the testbench
-----------------------

Each case is a sequence of events on the ingress link and the reset register,
with the results that must leave in order. The first five come from the
failures above.

#. Table entry reuse. Send frame A (good, all 16 picks), then 14 junk runs
   and frame B cut short by the sync word of frame C, and frame C (good, stops
   after two passes) while A is still in its engine. The results are A
   (normal, with its own pairs), the junk runs (status 7, tag invalid), B
   (status 3, tag of B) and C (normal). C's sequence number is 16 above A's,
   and C's pair list must never replace A's.
#. Junk flood before a tagged error. While frame A waits for its engine, send
   70 junk runs of one word, each followed by an idle word, then frame B whose
   CRC fails. The junk runs leave as untagged results with status 7 whose
   counts add up to 70 and whose sequence numbers follow on, and B leaves with
   status 2 and its own tag.
#. Core reset inside a header. Reset the core after the sync word of frame A
   has reached the receiver and before its header. A leaves with status 6,
   with its tag when the close delivers its header and with an invalid tag
   otherwise, and a junk run sent after the reset takes the next sequence
   number.
#. Core reset with a sync word in the elastic FIFO. Reset the core while the
   sync word of frame A is in the elastic FIFO and keep the sender going. A
   takes the next sequence number and leaves with status 6, and the first
   frame after the relock takes the one after and is normal.
#. Engine reset with a pair list in its FIFO. Reset the engine domain just
   after an engine has written the first word of frame A's pair list, and let
   the grid FIFO flush reach the core first. A leaves with status 6 or normal,
   never with another report's list, and a frame sent after the reset is
   normal.
#. Core reset during a result. Reset the core while the result of frame A is
   on the link and frame B waits for its pair list. A is sent again whole with
   status 6, exactly once, and B follows with status 6 and its tag.
#. Engine reset with a grid in flight. Reset the engine domain while frame
   B's grid is being written. B leaves with status 6, and a frame sent after
   the reset is normal.
#. Ingress reset inside a frame. Reset the ingress while frame A is in its
   payload, and keep the sender going. A leaves with status 3 and its tag, the
   rest of A produces nothing, and the next frame after an idle word is normal.
