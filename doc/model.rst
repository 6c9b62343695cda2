Read filter model
=================

The bit-exact model takes a case at the level of the sensor and produces one
decision record per read, together with the trace of one armed read. It is a
C++17 library (``liblvmodel.a``) with the front end ``lvmodel``. Each row of
2,048 samples goes through the event segmenter and normalizer channel by
channel, events are queued per read entry, and a ready chunk is served by
running one job per live target against the chunk buffer. The read decision
is formed from the job outcomes at the end of each chunk, as the
specification sets out in its sections Event segmenter to Trace capture.

Every band state is packed into the Band state format when a job pauses and
unpacked when the next job resumes, so the state format is exercised on
every run. A job may read only the events held in its chunk buffer (the
chunk and the ``HISTORY`` events before it), and any access outside it
stops the run with an error.

Building and running
--------------------

You build the model with ``make -C model``. The library and ``lvmodel`` are
placed in ``build/model/``.

.. code-block:: sh

   build/model/lvmodel run tests/cases/ci.lvc --band-width 70
   build/model/lvmodel selfcheck tests/cases/*.lvc
   build/model/lvmodel vectors tests/cases/ci.lvc --out build/model/vectors/ci

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``--band-width W``
     - 70
     - band width, 70 or 64 (``selfcheck`` takes it more than once)
   * - ``--job-size N``
     - 64
     - events per job, cut at multiples of N and at every chunk end
   * - ``--reverse``
     - off
     - issue the jobs of a chunk from target 15 down
   * - ``--latency ROWS``
     - from the case
     - rows between a chunk becoming ready and its service
   * - ``--out``
     - standard output
     - result file for ``run``, directory for ``vectors``
   * - ``--events FILE``
     - none
     - ``run`` also writes every event that it queues to a read as ``event
       CHANNEL READ ENTRY K LEVEL``

``run`` prints the result lines and a summary on standard error. It exits
with 1 on any error, including a failed ``expect`` line of the case.

Self-check
----------

``lvmodel selfcheck`` runs every case at each band width (64 and 70 unless
given, because 64 is still a supported value of ``BAND_WIDTH``) with job
size 64 as the reference, then with job sizes 64, 1, 7 and 100, each in
target order and reversed. A case passes only if every run
gives the same lines, decisions and trace entries alike, and if every
``expect`` line of the case holds. Every job is still carried to the end of
its 64-event chunk, so that the trace does not depend on the job size. A
decision found at a job end inside a chunk must equal the one formed at the
chunk end, or the run fails. The self-check prints one line per case and the
line ``N passed, M failed``, and it fails when it finds no case or a case
with no read.

Before the runs of each band width, the self-check packs a band state with
a distinct cost in every cell and checks where each cost and the header
landed: position k's costs at bits ``24k`` and ``24k + 12``, the header at
bit ``24W``, 14 beats at W = 70 and 13 at W = 64, and band ``s − 1`` cell 69
split between the top byte of beat 12 and the low four bits of beat 13 at
W = 70. A model built with the earlier layout, both bands one after the
other, fails every case on this check.

``make -C model check`` runs it over ``tests/cases/`` at both band widths.
``make -C model broken-check`` builds the model with ``LV_BREAK_TIES``, which
gives finite ties to the reference side at job size 7, and passes only if the
self-check of that build fails.

Case generator
--------------

``gen/casegen.py`` writes one case from a preset and a seed, with the
Python standard library only. It draws a pore model of 5-mers (a level of
30 to 220 and a weight of 0 to 3 for each), 16 target windows of 384 levels
from random sequences, and reads that follow a target from its first level
or a random sequence. Each event dwells at least 5 samples, Gaussian noise
is added, reads are separated by open-pore current, and every channel has
its own offset and scale. The generator carries its own reading of the
segmenter, normalizer, aligner and decision rules, and writes an ``expect``
line for every read that its reading can decide.

.. code-block:: sh

   gen/casegen.py --preset ci --seed 1 --out tests/cases/ci.lvc

.. list-table::
   :header-rows: 1

   * - Preset
     - Contents
   * - ``ci``
     - 4 channels, 16 reads decided within two chunks, a traced read, two
       dropped rows, a refused write and a bank switch
   * - ``mixed``
     - 8 channels and 40 reads of 40 to 300 events, otherwise as ``ci``
   * - ``flood``
     - 16 channels of 10-event reads at one event per 5 to 7 samples
   * - ``equal_levels``
     - every target level 128, reads whose every cell costs the same, and a
       traced read whose every move is a tie
   * - ``band_end``
     - a target of paired levels that draws the band to level 383, traced
   * - ``saturation``
     - weight 3 everywhere, reads past 512 events, costs at 4,095
   * - ``pass_bound``
     - pass and bound equal at one count and pass above bound at another,
       set from the costs at the band width given by ``--width`` (70 unless
       given)
   * - ``timeout``
     - a read that times out as its 64th event closes, and one that times
       out one sample into it
   * - ``requeue``
     - a read that ends while its chunk is queued, with the next read
       started on the same channel
   * - ``overrun``
     - as ``requeue`` with a latency of 400 rows, so a third read finds both
       entries held
   * - ``trace_rearm``
     - a traced read on 16 live targets whose first chunk is ready a row
       after an untraced read's, a disable of the traced read while a
       second channel's arm waits for its capture, and that channel's
       traced read on a bank with target 0 alone

The committed cases in ``tests/cases/`` each start with the command that
made them. Every preset writes ``expect`` lines for both band widths
(``expect_width`` where they differ), so one file serves W = 70 and W = 64.
Only the threshold table of ``pass_bound`` depends on ``--width``, so
``pass_bound_70.lvc`` and ``pass_bound_64.lvc`` are both kept.

Case file
---------

A case is a text file of directives, one a line, read from top to bottom.
``#`` starts a comment. Host directives take effect before the next row,
so a read that starts in that row already sees them. Numbers are decimal or
``0x`` hexadecimal.

.. list-table::
   :header-rows: 1

   * - Directive
     - Meaning
   * - ``idle V``
     - sample of every channel that is not active (0 by default)
   * - ``active C...``
     - channels whose samples the following rows give, in that order
   * - ``event_threshold T``
     - ``EVENT_THRESHOLD``
   * - ``read_timeout S``
     - ``READ_TIMEOUT`` in samples, 0 for none
   * - ``control C E A``
     - ``CHANNEL_CONTROL`` of channel C, enable E and match action A
   * - ``settings C P O K``
     - ``OPEN_LEVEL``, ``OFFSET`` and ``SCALE`` of channel C
   * - ``levels B T L:W...``
     - the 384 ``LEVEL`` registers of target T in bank B
   * - ``thresholds B N1 N2 P BOUND``
     - ``THRESHOLD`` entries ``N1`` to ``N2`` of bank B
   * - ``mask B M``
     - ``TARGET_MASK_B``
   * - ``commit B``
     - bank commit
   * - ``trace C``
     - arm the trace for channel C. During a capture the arm waits until the
       traced read's record has been issued
   * - ``row V...``
     - one row, a sample for each active channel
   * - ``drop V...``
     - a row that the receiver drops, so no channel sees it
   * - ``latency R``
     - rows between a chunk becoming ready and its service (0 by default)
   * - ``fifo_depth N``
     - ready-chunk FIFO depth (1,024 by default)
   * - ``expect`` fields
     - the record of one read, as in a result line, ``*`` for any value
   * - ``expect_width W`` fields
     - as ``expect``, checked only at band width W

A write that the hardware would refuse is not carried out, and it gives a
``refused`` line. Table and mask writes are refused while their bank is
active or bound (the specification, section Host tables and channel
settings), and channel settings while the channel is enabled.

Results
-------

Each read gives exactly one line, in the order of the decisions:

``read CHANNEL READ DECISION REASON CANDIDATE VALID COST COUNT BANK``

All fields are decimal and use the codes of the decision record in the
interface document, section Decision stream. The eject-sent flag and the
timestamp are not modelled. The traced read's record is followed by one
line per trace entry written, in address order, with the entry as nine hex
digits:

``trace CHANNEL READ ADDRESS ENTRY``

A refused write gives ``refused LINE DIRECTIVE``. Reads still open when the
case ends give no line.

Lane vectors
------------

``lvmodel vectors`` runs the case at job size 64 and writes
``vectors.txt`` and ``records.txt`` (the result lines) into the directory.
``vectors.txt`` starts with ``band_width``, ``history`` and ``beats`` lines.
A ``levels`` or ``thresholds`` line appears before the first job that uses
its table. Then each job has seven lines in the order below. Counts and
indexes are decimal, and data tokens are hex.

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - ``levels ID``
     - 384 tokens of 3 digits, weight in bits 9:8 and level in bits 7:0
   * - ``thresholds ID``
     - 512 tokens of 6 digits for n = 1 to 512, bound in bits 23:12 and pass
       in bits 11:0
   * - ``job``
     - index, channel, read, target, bank, chunk, horizon ``A_c``, first job
       (1 starts from bands 0 and 1), traced, levels ID, thresholds ID
   * - ``state_in N``
     - N beats of 32 digits (bits 127:0), beat 0 first, none for a first job
   * - ``events FIRST COUNT``
     - the chunk buffer, events ``FIRST`` to ``FIRST + COUNT - 1`` as 2-digit
       levels, 0 before event 0
   * - ``steps S COUNT``
     - the trace entry of every step from step S on, 9 digits each
   * - ``outcome``
     - status (0 paused, 1 passed, 2 stopped), event count and cost
   * - ``state_out N``
     - the stored band state of a paused job, as ``state_in``, none otherwise
   * - ``end``
     - end of the job

Conventions
-----------

The model settles the following points where the specification gives no
rule. A testbench must use the same conventions.

- A new read takes entry 0 if it is free, otherwise entry 1.
- Chunks are served at the end of the row in which they become ready, or
  ``latency`` rows later. Only the ``overrun`` case depends on that delay,
  and its overrun will only appear in the hardware if chunk service is held
  off for that long.
- A read whose last full chunk was served before the read ended is decided
  at its end by rule 4.
- Aborted reads (``overrun``, ``disabled``) give no candidate, cost 4,095
  and event count 0. The overrun record of a start that finds no free entry
  carries the active bank, and that of a chunk that finds the ready-chunk
  FIFO full carries the read's bank.
- A read whose bank has no live target is undecided with reason ``stop``, no
  candidate, cost 4,095 and event count 0 at its first chunk.
- Disabling a channel aborts its open and ended reads.
- The cost of a paused target is the minimum of its last band, which is
  4,095 if it has made no step yet.
