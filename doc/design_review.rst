Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row gives the failing case, its severity, the fix that the design
now carries, and the test or run in this repository that covers it, with
its result. A test that does not exist yet is marked as not written, and a
run that was not made as not run.

The top-level scenarios are those of ``tests/tb_top/run.sh``. The CI set
(``ci_set``) is ``mixed``, ``host_program``, ``ci``, ``ci_link``,
``ci_memory``, ``ci_core``, ``ci_ethernet``, ``late``, ``resets``,
``mean_wrap`` and ``relock_in_row``, and ``all`` runs every scenario. Unless a
row says otherwise, a scenario named below passed at W = 70 on the RTL of
release 2.0 (e3e3a92), in the coverage run of its ``make release`` or in
a plain ``tests/tb_top/run.sh`` run of the same commit
(``runs/release.md``). The full-load, overload, flood and relock figures
come from ``tests/full_load/run.sh`` in the same release run
(``runs/full-load.md``), and the Murphi results from ``make model`` at
e0c31a3 (``runs/murphi.md``). Every scenario also passed on the RTL of
dbd5237, the integrated work toward release 2.1 (``tests/tb_top/README.rst``,
section Run times and results), and rows R23 to R26 name their own runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The forwarded clock stops mid-row while the link PLL keeps running,
       so a monitor fed by the PLL never trips. A 2 µs host reset of the link
       trips the monitor, lock never drops, and a release that waits for
       relock never comes.
     - high
     - The monitor watches received word markers, holds the link reset at
       least 10 µs and releases on lock alone. A link-domain reset of any
       length while the link is up trips it.
     - Scenarios ``link_stop`` (clock stopped for 5 µs mid-row, PLL model
       running on) and ``link_reset`` (2 µs host link reset in
       mid-traffic), with the decisions after relock against the model.
       ``ci_link`` (a link reset of one core cycle) and ``resets`` in CI.
       The link loss testbench (``tests/tb_link/run.sh``, in CI) stops the
       clock through the whole hold and resets the link while the monitor
       waits, and counts each loss once (73 checks passed on 8782805).
       The relock run sends samples to the segmenter 0.205 ms after lock,
       but aligns the first chunk 66.2 ms after it, against 10 ms, because
       a new read needs 64 ms of events (specification, section Link loss
       and relock). That limit is missed.
   * - R2
     - A memory reset after 5 of 13 beats of a state store leaves 8 beats
       to be pushed into the emptied FIFO, which shifts every later access.
     - high
     - A memory reset also clears the core side of the port and the state
       swap. A write enters the port with all its beats.
     - Scenarios ``memory_reset_store`` (passed at 1,100 rows, after a
       first run at 900 rows failed because no request came after the
       reset), ``memory_reset_load`` and ``ci_memory`` (in CI).
       ``make -C syn/top memory-test`` (a reset of each domain in mid-write
       and mid-read, then a request in the first cycle after it). Murphi
       variant ``no_engine_reset``, caught.
   * - R3
     - An Ethernet transmit or core reset drops queued records and the
       datagram numbering shows no gap.
     - high
     - Record numbers are assigned in the core domain and each datagram
       carries its first record's number. A core reset starts a new epoch
       with a marker record.
     - Scenarios ``transmit_reset`` and ``ci_ethernet`` (gap seen),
       ``core_reset`` and ``ci_core`` (epoch marker seen, records of both
       epochs against the model).
   * - R4
     - An ended read's late pass ejects the next molecule, and a disabled
       channel's queued jobs give a second record.
     - high
     - The per-read table holds read number and state, gives one record per
       read, and ejects only while the read is open.
     - Scenarios ``requeue`` and ``disable_queued``, and the eject check of
       every scenario. Murphi model ``read_table`` with its pipeline stages
       C, R and E, no error.
   * - R5
     - 25 Mb/s Manchester needs 50 M half-bits/s, but the divided clock
       changes 25 M times/s.
     - medium
     - The eject line runs at 12.5 Mb/s, one half-bit per divided cycle.
     - The eject decoder of every scenario, with the link clock at +80,
       −60 and +40 ppm in ``ci``, ``ci_link`` and ``ci_ethernet`` (the
       offsets take effect from c29c31f on, and CI at 1425206 passed with
       them; before it they rounded away in the sensor model).
       ``make asic-build`` runs ``ci`` with the ASIC wrappers, so the line
       runs on the divided clock: 41 of 41 records and 11 of 11 ejects
       matched, no eject error (``runs/verification.md``, on a working copy
       taken before 133d226).
   * - R6
     - A paused 70-cell band spans events 58 to 127, but a chunk buffer
       with only the previous 64 events starts at 64.
     - high
     - The chunk buffer holds the chunk and the previous W events rounded
       up to four (64 or 72).
     - ``make -C model check`` (every job's events must lie in the chunk
       buffer window, at W = 64 and 70). ``tests/tb_lane/run.sh`` at
       W = 64 and 70. At the top level W = 70 is the default from 902d361:
       the CI set runs there, and its ``mixed`` scenario resumes paused
       bands from the SDRAM (7 state loads). The full-load run at W = 70
       loads every paused band of 2,048 channels and matches the model.
   * - R7
     - 10-event reads on every channel give 2.98 M jobs/s, far above the
       budget, if partial chunks are aligned.
     - high
     - Only full chunks are aligned. A read's partial chunk takes no jobs.
     - Scenario ``flood`` (10-event reads on 16 channels, ``CHUNKS`` and
       ``JOBS`` 0, decisions against the model). Full-load run ``flood``
       (``tests/full_load/run.sh flood``) on all 2,048 channels at the
       worst event rate, 10-event reads between loading reads, passed at
       W = 70 in the release run of e3e3a92: 35,330 records equal to the
       model, the lanes' 95,104 job loads equal to the model's (no job
       from a partial chunk), ``CHUNKS`` 5,944 for 5,944 full chunks, no
       row dropped, 90,544 reads/s, 255,572 jobs/s, 113.2 MB/s, SDRAM
       25.0% busy, worst decision latency 0.305 ms.
       At 8cac616 (W = 64) it gave 90,544 reads/s, 255,550 jobs/s,
       105.5 MB/s, SDRAM 23.5% busy and a worst decision latency of
       0.305 ms, with all 35,330 records equal to the model.
   * - R8
     - Loading 64 reference levels one per cycle makes the job switch 64
       cycles and the lane load above 90%.
     - high
     - Levels sit in 8 interleaved columns and both shift registers are
       preloaded from shadows during the previous job.
     - ``tests/tb_lane/run.sh`` (job switch at most 10 cycles, worst 7)
       and ``runs/lane-ooc.md``. The full-load run at W = 70: lanes 54.8%
       and 55.1% busy against 58% budgeted, preloaded job switch mean 2.00
       and worst 2 cycles after jobs other than first chunks.
   * - R9
     - Target, step, indices, move and cost make a 45-bit trace entry.
     - medium
     - The address carries target and step, and the entry holds the rest in
       36 bits.
     - Trace entries against the model in ``tests/tb_lane/run.sh`` (every
       step) and in the ``ci`` scenario. The full-load run at W = 70
       traces one read over all 16 targets: 13,216 entries equal to the
       model and the other 3,168 read back as 0.
   * - R10
     - Step counts per chunk and the band's behaviour at the matrix edges
       are open.
     - medium
     - Ties move toward the events, 4,095 is infinity, and past the last
       level only event moves are made. A read that finds both entries of
       its channel held, or whose chunk finds the ready-chunk FIFO full, is
       aborted with reason overrun and counted.
     - Model cases ``equal_levels``, ``band_end``, ``saturation`` and
       ``overrun`` in ``make -C model check`` and ``tests/tb_lane/run.sh``,
       which run every case. The overload run at W = 70: 1,018 overrun
       records and ``OVERRUNS`` 1,018, every other record equal to the
       model, no hang. The full-load run: ``OVERRUNS`` 0.
   * - R11
     - A clogged pore keeps a read open, so its bank can never be
       rewritten. A table can make a target pass and stop at one count.
     - low
     - A host read timeout ends long reads. The pass test comes first.
     - Scenario ``bank_timeout``. Model cases ``pass_bound_64`` and
       ``pass_bound_70``.
   * - R12
     - An ended read's last chunk waits 1 ms behind others. Its bank is
       released at the read end, the host rewrites it, and the read's jobs
       run against partly new levels with no error.
     - high
     - An entry keeps its bank bound until its record is issued and no
       chunk of it is queued or in flight. Writes to a bound bank are
       refused.
     - Scenario ``bank_held``. Murphi variants ``release_at_decision`` and
       ``bind_at_read``, caught.
   * - R13
     - A core reset alone during a 13-beat state load leaves the SDRAM
       controller pushing the rest of the beats into the reopened read FIFO,
       and every later read is shifted.
     - high
     - A core reset also cancels the controller's current and queued
       requests and empties its data path while refresh goes on. The port
       reopens only when the controller reports idle.
     - Scenarios ``core_reset_load``, ``core_reset_hold`` and ``ci_core``.
       ``make -C syn/top memory-test`` (late read beats after a core
       reset).
   * - R14
     - Gray pointer bits of a fast-to-slow crossing with a 19 ns and a 1 ns
       route both pass a check against the destination period, yet the
       slow side can sample a count that was never written.
     - high
     - Every crossing's routed delay must be below the shorter of the two
       clock periods, which also bounds the spread between the bits of a
       bus by the source period.
     - ``syn/top/check_crossings.py``, run by ``make -C syn/top pnr``: 61
       of 61 passed on the routed full-size run of 84d34d5 (``SEED=1``),
       and 73 of 73 on that of be3c531 (``SEED=2``,
       ``runs/full-size-pnr.md``).
   * - R15
     - Read A ends with its chunk queued and read B starts on the same
       channel. A table with one entry per channel drops A's outcome or
       credits it to B.
     - high
     - Each channel has two read entries, chunks and jobs carry the entry,
       and an entry is freed only after its record.
     - Scenario ``requeue``. Murphi model ``read_table``, no error.
   * - R16
     - A read whose chunk completes just before the read timeout is
       decided when the lanes are free and undecided when the chunk waits,
       so no model can match both.
     - medium
     - The timeout is a read end at that sample. Its full chunks are
       aligned and their outcome applies.
     - Scenario ``bank_timeout`` (timeout at a chunk boundary with the
       chunk held). Model case ``timeout``.
   * - R17
     - A memory reset makes open reads undecided, but an ended read whose
       chunk is still queued is later aligned on lost SDRAM contents, or
       never gets a record.
     - high
     - A memory reset aborts every unresolved read, open or ended, and
       flushes the ready-chunk FIFO and event staging.
     - Scenario ``memory_reset_held``.
   * - R18
     - A read start still on its way from the segmenter to the table at a
       link loss or disable opens a read after the abort sweep, and no end
       ever follows, so it holds its entry and bank.
     - medium
     - The segmenter's clearing end carries the reason, and the table
       treats it as an abort of the channel's open read, so the read gets
       reason lost or disabled with count 0.
     - Scenarios ``start_in_flight`` (link loss) and
       ``start_in_flight_disable`` (disable), which failed before the fix
       (reason end, count 0) and pass at 9e96bed (66 and 52 checks). They run
       outside CI.
   * - R19
     - A core reset held for 50 µs stops SDRAM refresh, because the
       controller handled the port cancel ahead of a due refresh, and the
       SDRAM contents that a core reset must keep are lost.
     - high
     - The controller issues a due refresh while the port is cancelled.
     - Scenario ``core_reset_hold`` (refresh timing through a 50 µs core
       reset).
   * - R20
     - A store chain that drains only as the next job's beats arrive never
       stores a lane's last job, so the next chunk of that read cannot
       load and the read hangs until its timeout. A store whose beats
       trickle out lets an event write land between them.
     - high
     - Separate load and store chains. The store chain takes the ended
       band at the switch and shifts it out in consecutive cycles as one
       request, whether or not a job follows, and both chains run on the
       ungated clock while they hold beats. The port grants no other
       request inside a store.
     - Scenario ``single_target`` (one channel, one live target, the lane
       idle for about 320 rows between chunks, kept at count 150 as the
       model keeps it). The same scenario on a copy whose lane stores only
       while its next job runs hung after its first chunk (5 of 26 checks
       failed, ``tests/tb_top/README.rst``). Murphi run
       ``state_swap_idle_lane`` (1,534 states, no error) and variants
       ``store_waits_for_load`` and ``event_write_inside_store``, both
       caught. ``tests/tb_lane/run.sh`` checks that a store stays valid
       with its tag to its last beat, at W = 64 and 70. At full size and
       W = 70 the chains route once each group's band s − 2 and windows
       have enables of their own: seeds 1 and 2 of the release run of
       e3e3a92 meet every clock (``runs/release.md``,
       ``runs/full-size-pnr.md``), and seeds 3 and 4 do not route within
       the flow's 80 minutes.
   * - R21
     - First-chunk jobs are 28 steps at W = 70 (31 at W = 64), so the
       switch after one waits for the 14-beat store of the job before and
       breaks the 10-cycle limit.
     - low
     - The 10-cycle limit applies to a switch whose next state is already
       loaded and whose job before was not a first chunk. Switches after a
       first chunk are reported apart as memory-bound.
     - Full-load run at W = 70, every switch length: all 172,748
       preloaded switches took 2 cycles except the 41,870 after a
       first-chunk job, which took up to 62 cycles, and the lanes were
       55.0% busy against 58% budgeted. Overload
       run at W = 70: all 16,453 preloaded switches after other jobs took
       2 cycles, and the 6,008 after a first chunk took up to 128 cycles,
       most of them waiting for the store of the job before at the port.
   * - R22
     - A synchronized wave of read starts misses the 20 ms decision bound
       by a factor of two, and the event writes wait behind the first
       chunks' state stores, so the link bridge drops rows.
     - high
     - The memory port serves event writes and chunk reads ahead of state
       loads and stores (state traffic cannot starve, since the link bounds
       the others to under 6% of the SDRAM's time), keeping a load behind
       the store of its slot and a chunk read behind its event writes. The
       ready-chunk FIFO of 1,025 bounds the wait by aborting the newest
       reads with reason overrun. The 20 ms bound stays, and the wave is a
       known miss: 2,048 × 16 × 122 ÷ 2 ÷ 50 MHz = 40 ms of jobs.
     - Overload run at W = 70 (release run of e3e3a92, the same figures
       as at 92c7446): ``ROWS_DROPPED`` 0, least bridge margin
       153.6 µs of 318.1 µs, 1,018 overrun records and ``OVERRUNS`` 1,018,
       the other 1,030 records equal to the model, record latency median
       0.271 ms, 99.9th percentile 21.668 ms and worst 21.781 ms, and the
       second chunks of the 1,030 surviving reads cleared 21.57 ms after
       their row. On the
       round-robin port of release 1.0 the same run dropped 6 rows. Murphi
       ``state_swap`` on the new port order, no error, with variants
       ``load_before_store`` and ``chunk_read_before_write`` caught.
   * - R23
     - A late chunk can give its read a second record. A wave fills the
       ready-chunk FIFO, the host disables a channel whose chunk waits
       there, and when the chunk is taken beyond the limit the read is
       reported ``late`` after its ``disabled`` record. A read timeout or a
       25 ms memory reset with the FIFO full ends the same way.
     - medium
     - The late flag acts in stage E of the per-read table only on an open
       or ended entry that holds the chunk's read number and would be
       answered go, so a chunk of a read that has its record is dropped
       with no record (specification, section Per-read table).
     - Scenario ``late`` at bf9436b: 1478/1 disabled with its chunk held,
       its late chunk dropped with no second record, 10 late records all
       by the rule, 67 checks passed, and the planted fault that ignores
       the entry's state caught (``tests/tb_top/README.rst``, section Late
       chunks). Overload runs at W = 70 (``tests/full_load/run.sh
       overload_races overload_reset`` at c1c3502, ``runs/full-load.md``,
       section Late rule in the wave): 9 reads disabled with their second
       chunk beyond the limit kept their ``disabled`` record and no other,
       and 10 that timed out got ``late`` as their one record, since a
       timed-out read stays ended until its chunks are through. After a
       25 ms memory reset with the ready-chunk FIFO full, every one of the
       2,048 reads had exactly one record (1,518 ``lost``, 17 overruns
       before the reset, 513 equal to the model), and ``ROWS_DROPPED``
       stayed 0 in both runs. Murphi table model with the late request
       racing a disable, a read end, a timeout, a link loss and a memory
       reset: no error, and the variant ``age_before_lookup`` caught
       (``make model THREADS=3`` at 32e8d86, ``runs/murphi.md``).
   * - R24
     - The late rule does not serve a synchronized wave. First chunks are
       bound by their 14-beat stores, so chunk 0 overflows the FIFO and
       about 1,000 reads are overruns before the late rule can act.
     - medium
     - The wave derivation is corrected, ``DISPATCH_LIMIT`` is derived
       (19,275 µs) so that every record leaves within 20 ms, and the wave's
       full stream stays a known miss (specification, section Full load).
     - Overload run at W = 70 with the late rule (``tests/full_load/run.sh
       overload`` at ea74a00, and again at c1c3502 with the latency and
       ``LATE_READS`` judged): 1,018 overruns, all at chunk 0, 108 late
       aborts, all at chunk 1, ``OVERRUNS`` and ``LATE_READS`` equal to
       them, the other 922 records equal to the model, worst record
       latency 19.47 ms against 20 ms, ``ROWS_DROPPED`` 0 with a least
       bridge margin of 153.6 µs.
   * - R25
     - A resent arm or enable is not idempotent. The echo of an arm is
       lost, and a resent arm clears the entries that the armed read has
       already written. An enable whose echo is lost is refused when it is
       sent again.
     - low
     - Before resending an arm or an enable, the host program reads back
       ``TRACE_CONTROL`` (armed channel, armed flags and arm generation) or
       ``CHANNEL_CONTROL``, and resends only if the first command did not
       take effect (``host/README.rst``).
     - Scenario ``host_program`` in the CI set, with the RGMII host model
       dropping the reply to the first arm and to the first enable: the
       program reads both back and resends neither, all 315 trace entries
       and every record equal the model's, and the channel states match
       (``tests/tb_top/README.rst``, section The host_program scenario, runs
       at b6c6dc2). The planted blind resend of the arm (scenario set
       ``host_faults``) is caught with 0 of 315 trace entries. The
       program's self-test against a fake board covers both read-backs
       (``python3 -m unittest discover -s host/tests``).
   * - R26
     - The bench guide would describe a board run that cannot be made here.
       No board is available, so wiring and symptoms would be unchecked.
     - low
     - ``doc/bench.rst`` takes its figures from the pin plan and the
       interface document, marks the board's figures as assumed, and says
       that its steps were run against the simulated pins and not on a
       board.
     - Scenario ``host_program``: the guide's first session (addresses,
       load and commit, enable, subscribe, counters, trace) run by the host
       program through the RGMII pins of the simulated design.
