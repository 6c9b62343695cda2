Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row gives the failing case, its severity, the fix that the design
now carries, and the test or run in this repository that covers it. A test
that does not exist yet is marked as not written.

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
       least 10 µs and releases on lock alone.
     - Top-level scenarios ``link_stop`` (clock stopped mid-row, PLL model running on) and ``link_reset`` (2 µs host link reset in mid-traffic); decisions after relock match the model
   * - R2
     - A memory reset after 5 of 13 beats of a state store leaves 8 beats
       to be pushed into the emptied FIFO, which shifts every later access.
     - high
     - A memory reset also clears the core side of the port and the state
       swap. A write enters the port with all its beats.
     - Top-level scenarios ``memory_reset_store`` and ``memory_reset_load``; ``make -C syn/top memory-test`` (reset of each domain in mid-write and mid-read, then a request in the first cycle after it); Murphi variant ``no_engine_reset``
   * - R3
     - An Ethernet transmit or core reset drops queued records and the
       datagram numbering shows no gap.
     - high
     - Record numbers are assigned in the core domain and each datagram
       carries its first record's number. A core reset starts a new epoch
       with a marker record.
     - Top-level scenarios ``transmit_reset`` (gap seen) and ``core_reset`` (epoch marker seen)
   * - R4
     - An ended read's late pass ejects the next molecule, and a disabled
       channel's queued jobs give a second record.
     - high
     - The per-read table holds read number and state, gives one record per
       read, and ejects only while the read is open.
     - Top-level scenarios ``requeue`` and ``disable_queued``; the eject check of every scenario; Murphi model ``read_table``
   * - R5
     - 25 Mb/s Manchester needs 50 M half-bits/s, but the divided clock
       changes 25 M times/s.
     - medium
     - The eject line runs at 12.5 Mb/s, one half-bit per divided cycle.
     - The eject decoder of every top-level scenario, with a drifting link clock in ``ci``. Prototype build only: the ASIC wrapper build has not been run at top level
   * - R6
     - A paused 70-cell band spans events 58 to 127, but a chunk buffer
       with only the previous 64 events starts at 64.
     - high
     - The chunk buffer holds the chunk and the previous W events rounded
       up to four (64 or 72).
     - ``make -C model check`` (every job's events must lie in the chunk buffer window, at W = 64 and 70); ``tests/tb_lane/run.sh`` at W = 70. The 70-cell top-level run is not done
   * - R7
     - 10-event reads on every channel give 2.98 M jobs/s, far above the
       budget, if partial chunks are aligned.
     - high
     - Only full chunks are aligned. A read's partial chunk takes no jobs.
     - Top-level scenario ``flood`` (no chunk and no job for 10-event reads, decisions match the model). The stress run at the worst event rate with SDRAM load and latency is not done
   * - R8
     - Loading 64 reference levels one per cycle makes the job switch 64
       cycles and the lane load above 90%.
     - high
     - Levels sit in 8 interleaved columns and both shift registers are
       preloaded from shadows during the previous job.
     - ``tests/tb_lane/run.sh`` (job switch at most 10 cycles, worst 6) and ``runs/lane-ooc.md``. The full-load run with lane utilization is not done
   * - R9
     - Target, step, indices, move and cost make a 45-bit trace entry.
     - medium
     - The address carries target and step, and the entry holds the rest in
       36 bits.
     - Trace entries compared with the model in ``tests/tb_lane/run.sh`` (every step) and in the top-level ``ci`` scenario (353 entries)
   * - R10
     - Step counts per chunk and the band's behaviour at the matrix edges
       are open.
     - medium
     - Ties move toward the events, 4,095 is infinity, and past the last
       level only event moves are made. Overflows abort the newest read with
       reason overrun.
     - Model cases ``equal_levels``, ``band_end`` and ``saturation`` in ``make -C model check`` and ``tests/tb_lane/run.sh``; model case ``overrun``. The top-level overload and full-load runs are not done
   * - R11
     - A clogged pore keeps a read open, so its bank can never be
       rewritten. A table can make a target pass and stop at one count.
     - low
     - A host read timeout ends long reads. The pass test comes first.
     - Top-level scenario ``bank_timeout``; model cases ``pass_bound_64`` and ``pass_bound_70``
   * - R12
     - An ended read's last chunk waits 1 ms behind others. Its bank is
       released at the read end, the host rewrites it, and the read's jobs
       run against partly new levels with no error.
     - high
     - An entry keeps its bank bound until its record is issued and no
       chunk of it is queued or in flight. Writes to a bound bank are
       refused.
     - Top-level scenario ``bank_held``; Murphi variants ``release_at_decision`` and ``bind_at_read``
   * - R13
     - A core reset alone during a 13-beat state load leaves the SDRAM
       controller pushing the rest of the beats into the reopened read FIFO,
       and every later read is shifted.
     - high
     - A core reset also cancels the controller's current and queued
       requests and empties its data path while refresh goes on. The port
       reopens only when the controller reports idle.
     - Top-level scenarios ``core_reset_load`` and ``core_reset_hold``; ``make -C syn/top memory-test`` (late read beats after a core reset)
   * - R14
     - Gray pointer bits of a fast-to-slow crossing with a 19 ns and a 1 ns
       route both pass a check against the destination period, yet the
       slow side can sample a count that was never written.
     - high
     - Every crossing's routed delay must be below the shorter of the two
       clock periods, which also bounds the spread between the bits of a
       bus by the source period.
     - ``syn/top/check_crossings.py`` run by ``make -C syn/top pnr`` (``runs/full-size-pnr.md``, 73 of 73 buses within the limit)
   * - R15
     - Read A ends with its chunk queued and read B starts on the same
       channel. A table with one entry per channel drops A's outcome or
       credits it to B.
     - high
     - Each channel has two read entries, chunks and jobs carry the entry,
       and an entry is freed only after its record.
     - Top-level scenario ``requeue``; Murphi model ``read_table``
   * - R16
     - A read whose chunk completes just before the read timeout is
       decided when the lanes are free and undecided when the chunk waits,
       so no model can match both.
     - medium
     - The timeout is a read end at that sample. Its full chunks are
       aligned and their outcome applies.
     - Top-level scenario ``bank_timeout`` (timeout at a chunk boundary with the chunk held); model case ``timeout``
   * - R17
     - A memory reset makes open reads undecided, but an ended read whose
       chunk is still queued is later aligned on lost SDRAM contents, or
       never gets a record.
     - high
     - A memory reset aborts every unresolved read, open or ended, and
       flushes the ready-chunk FIFO and event staging.
     - Top-level scenario ``memory_reset_held``
   * - R18
     - A read start still on its way from the segmenter to the table at a
       link loss or disable opens a read after the abort sweep, and no end
       ever follows, so it holds its entry and bank.
     - medium
     - The segmenter emits a read end for every channel it clears in phase
       read, after the channel's earlier records.
     - A scratch testbench outside the repository only. No top-level scenario puts a start in flight at a link loss yet
   * - R19
     - A core reset held for 50 µs stops SDRAM refresh, because the
       controller handled the port cancel ahead of a due refresh, and the
       SDRAM contents that a core reset must keep are lost.
     - high
     - The controller issues a due refresh while the port is cancelled.
     - Top-level scenario ``core_reset_hold``
