Nashira-HIB verification
========================

The block is verified at the top level by one self-checking testbench
(``tb/hib_tb.sv``), written from the interface specification and the reference
model by someone other than the RTL's author. It checks every drained image
exactly against its own reference of the lane arithmetic and the image
(``tb/hib_reference_pkg.sv``), which agrees with the Python model
(``model/hib_model.py``) on the model's 1,024 vectors. The lane is tested where
it stands, through all four lane instances.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - the power virus (every lane one event per cycle, random pairs over all
       banks), then a frame of the hot-spot load; prints the throughput and the
       virus window
   * - ``latency``
     - eight single events, each followed at once by markers on all lanes;
       prints the latency bound
   * - ``vectors``
     - the model's vectors, probes on voxel edges for every normalization
       shift and seed index, and the model checker's early-resume case
   * - ``fold``
     - repeat hits on one voxel 1, 2 and 3 cycles apart, X X and X W X from one
       and two lanes (design review R1), saturation at 65535
   * - ``frames``
     - a marker followed at once by events on every lane (R6), marker and
       drain status, RUN cleared during a held drain
   * - ``readout``
     - drains under long random ``ro_ready`` stalls (R8)
   * - ``tables``
     - read-back of all eight copies at rest and under full traffic (R7), a
       write against lookups, the admission cost of each access
   * - ``registers``
     - every register and error response, the TAP's instructions, MBIST from
       the TAP
   * - ``mbist``
     - MBIST under full traffic, during a drain, with a marker on its way, with
       ``evt_valid`` held high to its end, and table accesses in every phase
       (R3, second review S2, S3, S5)
   * - ``mbist_faults``
     - eight MBIST runs with one faulty memory each, the first started under a
       flood of one bank, then one with none (`Memory faults`_)
   * - ``resets``
     - each reset alone in mid-traffic with an access in the first cycle
       after it, a core reset between the lanes' markers (S1) and mid-drain
       (R2), resets under a one-bank flood, from a random start state
   * - ``apb_resets``
     - ``rst_n`` and ``apb_presetn`` in each cycle of a register read, a
       register write and a table write (R11, S4), from a random start state

Every run passes in Verilator, as the sign-off command runs it, in about 20 s
together, and in the simulator (``make bench-sim``). The sign-off command also
runs all of them on the synthesized and the final netlists from random start
states (its gatesim check).

Memory faults
-------------

The SRAM macros are simulated by the testbench's own models
(``tb/models``), which the sign-off configuration names for both macros, so
the same models serve the RTL runs, the netlist simulations and the mutants.
Each model contains the kit's behavioral core and keeps a copy of every
write. When its instance path contains the target that the bench sets in
``hib_sram_fault_pkg``, its read data comes from that copy with one fault
applied. A target is a few words that must all appear in the path, such as
``u_lane1.`` and ``u_table_b.``, because the netlists that sign-off flattens
for simulation prefix their instance names (``u_u_table_b``). A target that
matches no memory, or two, fails the run, since exactly one result bit must
be set.

The ``mbist_faults`` run injects one fault per MBIST run and expects
``MBIST_RESULT`` to name that memory and no other, so the fifteen good
memories pass in every run. The results, in the simulator, Verilator and both
netlist simulations:

.. list-table::
   :header-rows: 1

   * - Fault
     - Memory
     - ``MBIST_RESULT``
   * - bit 7 of word 133 stuck at 1
     - lane 0, table A
     - 0x0100
   * - bit 30 of word 0 stuck at 0
     - bank 5
     - 0x0020
   * - address 37 reaches word 402
     - lane 1, table B
     - 0x0800
   * - address 449 reaches word 12
     - bank 2
     - 0x0004
   * - a rise of bit 19 in word 300 sets it in word 100
     - lane 2, table A
     - 0x1000
   * - a rise of bit 19 in word 300 sets it in word 100
     - bank 6
     - 0x0040
   * - a fall of bit 0 in word 200 sets it in word 511
     - lane 3, table B
     - 0x8000
   * - a fall of bit 0 in word 200 sets it in word 511
     - bank 1
     - 0x0002
   * - none
     - none
     - 0x0000

The first coupling fault shows only in the descending elements of March C-,
and the second only in its very last read, which a lane engine that reports
done early misses. After the first run the TAP's ``MBIST`` register must
capture ``fail`` as well.

Every model also checks, in every run, the macros' rule that no functional
port is enabled in the cycle before or after BIST_EN changes (design review
R3). A violation prints an ``ERROR`` line and counts as a bench error. The
first start of ``mbist_faults`` comes while all four lanes flood one bank, so
the merge queues are still full when admission stops. To see the check fail,
we ran the bench on a copy of the RTL in which the MBIST controller ignores
the bin's idle flag. Bank 7 then still read and wrote as its BIST_EN rose,
and the run failed on both of its ports.

Mutants
-------

The sign-off mutation runs pass their bars at both levels, with 93% of all and
90% of control mutants caught at the top, and 97% and 95% in the lane, on the
testbench as committed. The faulty memories of ``mbist_faults`` catch the
lane engine reporting done two cycles early (lane 3) and skipping most of its
descending elements (lane 106). The BIST_EN rule check catches MBIST ignoring
the bin's idle flag (top 26) and a table enable stuck at 1 (top 98, lane 19).
These survivors remain, each with the reason that no port-level test within
the bench rules can catch it:

.. list-table::
   :header-rows: 1

   * - Level and mutant
     - Why it survives
   * - top 7, ``inc_ready`` of an ingress never reset
     - its hold input is the bank clear, which is 1 from reset, so the first
       clock in any reset clears it
   * - top 13, a table's read enable stuck at 1
     - a table write becomes write-through, and the read data register is
       reloaded by every event or table read before it is used
   * - top 101, lane results taken before the lanes finish
     - the table bits of ``MBIST_RESULT`` then follow the lanes' fail bits for
       the few cycles between the end of the bank test and the end of the lane
       test. Those bits only accumulate, so the final result is the same with
       every fault of ``mbist_faults``.
   * - top 109, MBIST not waiting for an outstanding lane request
     - a table access lowers its lane's ``csr_idle`` one cycle after the
       request, within the four quiet cycles that MBIST waits for, so only a
       register request can still be outstanding. It touches no SRAM and moves
       only the cycle in which MBIST_DONE rises, which the specification
       leaves free.
   * - lane 24, a one-cycle glitch of ``csr_idle``
     - MBIST waits for four quiet cycles in a row before it enters
   * - lane 100, the lane MBIST state never reset
     - ``mbist_en`` is 0 after every reset and sends the state to idle on the
       first edge

Saturation status (release 1.1)
-------------------------------

ECO 1 adds its tests as a patch to the testbench (``eco/saturation/tb.patch``),
written from the interface specification, section Saturation status, and run
on the patched copy of the sources. The reference keeps the flags as the
specification defines them: a view's flag is set when the frame's increments
of one of its counts add up to more than 65535, whatever their folding. Every
status check of the release bench also reads ``SATURATED`` and compares it
with ``{FRAMES[15:0], flags}`` of the last drained frame. The new tests are
folded into existing runs, so the run list is unchanged:

.. list-table::
   :header-rows: 1

   * - Run
     - Saturation tests
   * - ``fold``
     - view 0 of bank 7 clipped by 65,600 repeat hits; ``SATURATED`` read with
       the frame's last beat taken from 3 cycles before the read's setup phase
       to four reads in a row before the edge, each read checked as the whole
       state before or after the edge (design review E4); banks 5 and 2 with
       view 0 clipped and view 1 at exactly 65535 in one word and the reverse,
       from hits that four lanes send in the same cycles and the crossbar folds
       (E5); two refused writes to 0x01C; a clean frame after the clipping
       one, both with ``ro_ready`` stalls over the last eight beats (E1)
   * - ``registers``
     - ``SATURATED`` after reset, at a byte offset, after refused writes and
       after a core reset
   * - ``mbist``
     - MBIST between frames, which leaves ``SATURATED`` at 0, then a frame
   * - ``resets``
     - a core reset in mid-frame while a count clips and the first frame after
       it, which reports its own clip alone; a core reset in mid-drain of a
       frame that clipped, after which ``SATURATED`` and ``FRAMES`` read 0, and
       a clean frame after it

The sweep of reads across the last beat printed, as clock offsets of the beat
from the read's setup phase, ``-4: after -3: after -1: after 0: after 1: after
2: after 2: before 4: before 4: before 5: before``, so both sides of the edge
and the cycle between them were read. The model patch adds the flags to the
Python model and six unit tests (``make saturation-model-test``).

With these tests the runs take 50 to 56 s in Verilator, over the 40 s past
which the sign-off command notes that its netlist simulations and mutants
slow down. Clipping a count needs 65,536 hits, which at four events a cycle
is about 16,400 cycles a count.

Eight faults planted in the patched RTL (``tests/cases/faults``) are listed
in the ECO's sign-off configuration, and its faults check requires each to
fail a bench run:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - the last beat does not clear the flags (E1)
     - ``fold``, the first read across the last beat
   * - one flag for both views (E5)
     - ``fold`` and ``resets``
   * - a count that reaches 65535 exactly sets its flag
     - ``fold``, the clipping frame
   * - a drain's zero write can set a flag
     - ``fold`` and ``resets``
   * - a flag set while the add stage holds no increment
     - ``mbist`` and ``resets``
   * - the flags read one cycle after the frame number (E4)
     - ``fold``, the read across the last beat of the clean frame
   * - ``SATURATED`` kept through a core reset
     - ``resets``, the reset in mid-drain
   * - a write to ``SATURATED`` accepted
     - ``fold`` and ``registers``

The sign-off mutation runs on the patched RTL catch 93% of all and 90% of
control mutants. The four survivors are release 1.0's top survivors 7, 13,
101 and 109, with the reasons given under Mutants. Only one of the drawn mutants fell on the
new logic (bank 3's view 1 clipped term inverted), and it was caught, so the
planted faults above are the evidence for the new tests.

130 MHz grade (releases 1.2 and 1.3)
------------------------------------

The grade's bench is release 1.1's patched testbench with every run at the
grade's period (``+period_ns=7.692``, added by ``scripts/grade_design.py`` to
the runs of the patched ``design.json``). The workload run gives the power
virus at 130 MHz, and the ``mbist`` and ``mbist_faults`` runs run MBIST at
130 MHz, on the RTL and on the synthesized and final netlists of both levels
(the sign-off command's bench and gatesim checks).

In release 1.2 every run passed at 7.692 ns but ``vectors`` (design review
G4). Its stimulus is built from arithmetic probes, each found by a random
search, and the bench's one random stream was shared with the processes that
drive the ports: the readout's ``ro_ready`` draws in ``clk`` cycles and the
idle APB master in ``apb_pclk`` cycles, so the stream reaching the search
followed the ratio of the two clocks. At 7.692 ns (and at 7.7 ns) the search
for a probe with S in [35 x 2^28, 36 x 2^28) ran out of its 1,500 tries at
183,546 ns and the run ended with ``BENCH FAIL`` before it sent those probes.
It passed at 8.695 ns by the draw of that stream alone: over 400 seeds of the
fixed bench the same search needs 1,351 tries on average and up to 6,618 (run record
grade-130-bench), so a cap of 1,500 fails about one seed in three at any
period.

Release 1.3 fixes the bench's stimulus generation and nothing else (section
Random streams below). No check, comparison, bar, watchdog or run changed, and
the run list is the same. With it every run passes at 7.692 ns on both levels
of the grade, and the sign-off command's coverage and mutants are measured at
7.692 ns (run record release-1.3).

What the fixed bench covers at 7.692 ns that release 1.2's did not:

- the ``vectors`` run's arithmetic probes for S from 35 x 2^28 up, which
  release 1.2's run never sent at that period: every normalization shift and
  every seed index of the reciprocal (the bench's own bars), on the RTL and
  on both netlists of both levels;
- the ``vectors`` run's later parts at 7.692 ns: the model's vectors and the
  model checker's early-resume case;
- the grade's coverage and mutants, which sign-off could not measure while a
  run failed.

Each run prints a digest of the stimulus it generated. For every run of
release 1.0's bench it is the same at 7.692, 7.7 and 8.695 ns, and for every
run of the ECO's patched bench (the grade's) it is the same at 7.692 and
8.695 ns. A run of the grade at 7.692 ns therefore exercises the same events,
tables, configurations and probes as release 1.1's signed-off run at
8.695 ns, with the ports' handshakes drawn afresh for the period. At 7.7 ns
the patched ``fold`` run differs after the ECO's sweep of ``SATURATED`` reads
across the last beat (design review E4). That sweep moves the beat one cycle
later in each frame until four reads in a row come before it, so its number
of frames follows the phase of ``clk`` against ``apb_pclk``: ten frames at
7.692 and 8.695 ns, nine at 7.7 ns. The events of the frames after it are
then drawn later in the stream. The sweep is in the ECO's added lines, which
stay as released.

Random streams (release 1.3)
----------------------------

The bench draws from separate streams, each an xorshift state:

- the stimulus stream, seeded from the run's seed: events, crystal tables,
  configurations, probes, frame markers and the script's own random waits,
  which place the resets of the ``resets`` run. These waits are drawn a fixed
  number of times by the script, so they are part of the stimulus and land
  in the same ``clk`` cycle at every period;
- one stream for each port driver: ``ro_ready`` (one draw a ``clk`` cycle), a
  lane's idle data (while ``evt_valid`` is 0), and the APB master (``pprot``
  of each transfer and the random address and data between transfers);
- one stream for each source whose number of draws follows the design's
  timing: a lane's free-running feed, which generates an event whenever its
  queue is empty, the table accesses made while MBIST runs, whose loop ends
  when MBIST is done, and the MBIST test's sweep of starts beside a marker
  (design review S2), which stops at the first start that runs. Each is
  started from two draws of the stimulus stream when its source starts, so
  it offers the same sequence at every period; how much of it is used
  follows the design's timing.

The digest is FNV-1a over every draw of the stimulus stream (the streams'
seeds included) and every event word, frame marker, table word and
configuration generated while the stimulus stream is in use. ``make
GRADE=130 stimulus-digest`` runs every run of the grade's bench at 7.692,
7.7 and 8.695 ns, requires each to pass, and requires one digest at 7.692
and 8.695 ns.
``make GRADE=130 stimulus-digest-planted`` adds the same digest to release
1.2's bench (``tests/cases/digest_release_1_2.patch``) and requires the
comparison to fail there; it does, at the ``vectors`` run.

The probe search keeps its budget: the best of 300 tries where a probe need
not be sensitive to R, the first probe found where it must be. A search that
has found no probe by then goes on, up to a cap of 100,000 tries, and each
search prints the try of its first probe and the tries it used. The cap is at
least ten times the most tries that any search needed for its first probe
over 400 seeds of the vectors run (``make GRADE=130 probe-cap``, which also
requires release 1.2's cap of 1,500 to fail that measure). A run with no probe
in a range still fails, as before.

The diff of ``tb/hib_tb.sv`` against release 1.1's (``git diff 0355b94
f39b498 -- tb/hib_tb.sv``), hunk by hunk. The ECO's ``tb.patch`` keeps every
added and removed line; only its hunks' line numbers moved.

Hunk 1, ``@@ -145,7 +145,34 @@``. The one random state becomes one state per stream: the stimulus stream, one for each port driver (``ro_ready``, the lanes' idle data, the APB master), one for the table accesses made while MBIST runs, one for the MBIST test's sweep of starts beside a marker and one for each lane's free-running feed, with the state of the stimulus digest. This is the fix of G4: a driver's draws, whose number follows the clock periods, no longer move the stimulus.

.. code-block:: diff

   @@ -145,7 +145,34 @@ module hib_tb;
      longint cycle = 0;
      longint release_cycle = -1_000_000;
      real watchdog_ns = 2.0e6;
   -  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;
   +
   +  // Random streams (design review G4). Generated stimulus (events, tables,
   +  // configurations, probes, frame markers, the script's own waits) draws from
   +  // the stimulus stream. Each port driver draws from a stream of its own:
   +  // ro_ready once per clk cycle, the idle data of the lanes once per clk
   +  // cycle, the APB master once per transfer and per idle phase. A source whose
   +  // number of draws follows the design's timing (a free-running lane feed, the
   +  // table accesses while MBIST runs, a sweep that stops on the design's
   +  // response) also has a stream of its own, seeded from the stimulus stream
   +  // when it starts. So one seed gives one stimulus at any pair of clock
   +  // periods, and a driver's draws move no stimulus.
   +  localparam int STREAM_STIMULUS = 0;
   +  localparam int STREAM_READOUT = 1;
   +  localparam int STREAM_IDLE_DATA = 2;
   +  localparam int STREAM_APB = 3;
   +  localparam int STREAM_MBIST_ACCESS = 4;
   +  localparam int STREAM_SWEEP = 5;
   +  localparam int STREAM_FEED = 6;
   +  localparam int STREAMS = STREAM_FEED + 4;
   +  localparam logic [63:0] RNG_BASE = 64'h9E37_79B9_7F4A_7C15;
   +  logic [63:0] rng_streams [STREAMS];
   +  int rng_stream = STREAM_STIMULUS;
   +
   +  // Digest of the generated stimulus: every draw of the stimulus stream, the
   +  // seed of every stream started from it, and every event word, frame marker,
   +  // table word and configuration generated while the stimulus stream is in use
   +  logic [63:0] stimulus_digest = 64'hCBF2_9CE4_8422_2325;
   +  longint stimulus_draws = 0;
    
      always @(posedge clk)
        cycle = cycle + 1;

Hunk 2, ``@@ -164,6 +191,8 @@``. The bench prints the stimulus digest and the number of stimulus draws before its verdict, so two runs can be compared (``make GRADE=130 stimulus-digest``). No verdict depends on it.

.. code-block:: diff

   @@ -164,6 +191,8 @@ module hib_tb;
    
      function automatic void finish_bench();
        errors += hib_sram_fault_pkg::rule_errors;
   +    $display("stimulus digest %016h after %0d draws of the stimulus stream", stimulus_digest,
   +             stimulus_draws);
        if (errors == 0)
          $display("BENCH PASS");
        else

Hunk 3, ``@@ -171,11 +200,76 @@``. Seeding and selection of the streams. Every stream is seeded from the run's seed with its own offset (SplitMix64 finaliser), a stream that a source starts takes its seed from two draws of the stimulus stream, and ``random_below`` draws from the selected stream. A driver switches to its stream and back within one function call, so it leaves the selection as it found it. Only what is generated while the stimulus stream is selected enters the digest. ``stream_below`` and ``stream_word`` are the drivers' draws.

.. code-block:: diff

   @@ -171,11 +200,76 @@ module hib_tb;
        $finish;
      endfunction
    
   +  // SplitMix64 finaliser: spreads a seed over a stream's state
   +  function automatic logic [63:0] mix_seed(input logic [63:0] value);
   +    logic [63:0] z;
   +    z = value + 64'h9E37_79B9_7F4A_7C15;
   +    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
   +    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
   +    z = z ^ (z >> 31);
   +    return (z == 64'h0) ? 64'h1 : z;
   +  endfunction
   +
   +  // FNV-1a over the eight bytes of a value
   +  function automatic void digest_add(input logic [63:0] value);
   +    if (rng_stream != STREAM_STIMULUS)
   +      return;
   +    for (int index = 0; index < 8; index++) begin
   +      stimulus_digest = stimulus_digest ^ 64'(value[8 * index +: 8]);
   +      stimulus_digest = stimulus_digest * 64'h0000_0100_0000_01B3;
   +    end
   +  endfunction
   +
   +  // Every stream from the run's seed, each with its own offset
   +  function automatic void seed_streams(input logic [63:0] seed);
   +    for (int stream = 0; stream < STREAMS; stream++)
   +      rng_streams[stream] = mix_seed(RNG_BASE ^ (seed * 64'h2545_F491_4F6C_DD1D) ^ 64'(stream));
   +  endfunction
   +
   +  // Starts a stream from the stimulus stream, which records its seed
   +  function automatic void start_stream(input int stream);
   +    logic [63:0] seed;
   +    seed = {random_word(), random_word()};
   +    rng_streams[stream] = mix_seed(seed ^ 64'(stream));
   +  endfunction
   +
   +  // Selects the stream that random_below draws from, and returns the one
   +  // it replaces; only functions switch, so no other process draws meanwhile
   +  function automatic int use_stream(input int stream);
   +    int previous;
   +    previous = rng_stream;
   +    rng_stream = stream;
   +    return previous;
   +  endfunction
   +
      function automatic int random_below(input int bound);
   -    rng_state = rng_state ^ (rng_state << 13);
   -    rng_state = rng_state ^ (rng_state >> 7);
   -    rng_state = rng_state ^ (rng_state << 17);
   -    return int'(rng_state[47:16] % 32'(bound));
   +    logic [63:0] state;
   +    int value;
   +    state = rng_streams[rng_stream];
   +    state = state ^ (state << 13);
   +    state = state ^ (state >> 7);
   +    state = state ^ (state << 17);
   +    rng_streams[rng_stream] = state;
   +    value = int'(state[47:16] % 32'(bound));
   +    if (rng_stream == STREAM_STIMULUS) begin
   +      stimulus_draws++;
   +      digest_add({32'(bound), 32'(value)});
   +    end
   +    return value;
   +  endfunction
   +
   +  // A draw from a given stream, for the port drivers
   +  function automatic int stream_below(input int stream, input int bound);
   +    int previous;
   +    int value;
   +    previous = use_stream(stream);
   +    value = random_below(bound);
   +    void'(use_stream(previous));
   +    return value;
   +  endfunction
   +
   +  function automatic logic [31:0] stream_word(input int stream);
   +    return {16'(stream_below(stream, 65536)), 16'(stream_below(stream, 65536))};
      endfunction
    
      function automatic int random_range(input int low, input int high);

Hunk 4, ``@@ -298,6 +392,7 @@``. Event words enter the digest (those of a free-running feed do not, since the feed's stream is selected while it generates them; the feed's seed is in the digest).

.. code-block:: diff

   @@ -298,6 +392,7 @@ module hib_tb;
        word[31:25] = 7'(ring_b);
        word[43:32] = 12'(tof);
        word[47:45] = 3'(random_below(8));
   +    digest_add({16'h0, word});
        return word;
      endfunction
    

Hunk 5, ``@@ -305,6 +400,7 @@``. Frame markers enter the digest.

.. code-block:: diff

   @@ -305,6 +400,7 @@ module hib_tb;
        logic [47:0] word;
        word = {random_word()[15:0], random_word()};
        word[44] = 1'b1;
   +    digest_add({16'hFFFF, word});
        return word;
      endfunction
    

Hunk 6, ``@@ -582,19 +678,23 @@``. The free-running feed of a lane draws from that lane's stream, and a lane's idle data (driven while ``evt_valid`` is 0) from the idle-data stream. Both draw once per ``clk`` cycle or per accepted event, which is what made the shared stream follow the clock ratio.

.. code-block:: diff

   @@ -582,19 +678,23 @@ module hib_tb;
    
      function automatic void drive_lanes();
        logic [48:0] item;
   +    int previous;
        for (int lane = 0; lane < 4; lane++) begin
          if (checks_on && $isunknown(evt_ready[lane]))
            fail($sformatf("evt%0d_ready is unknown", lane));
          if (checks_on && cycle < release_cycle + 512 && evt_ready[lane] === 1'b1)
            fail($sformatf("evt%0d_ready is 1 during the clear, %0d cycles after the core reset",
                           lane, cycle - release_cycle));
   -      if (feed_on[lane] && lane_queue[lane].size() == 0)
   +      if (feed_on[lane] && lane_queue[lane].size() == 0) begin
   +        previous = use_stream(STREAM_FEED + lane);
            lane_queue[lane].push_back({1'b0, feed_event(lane)});
   +        void'(use_stream(previous));
   +      end
          if (lane_queue[lane].size() == 0 || lane_queue[lane][0][48]) begin
            if (lane_queue[lane].size() != 0)
              void'(lane_queue[lane].pop_front());
            evt_valid[lane] = 1'b0;
   -        evt_data[lane] = {random_word()[15:0], random_word()};
   +        evt_data[lane] = {stream_word(STREAM_IDLE_DATA)[15:0], stream_word(STREAM_IDLE_DATA)};
          end else begin
            item = lane_queue[lane][0];
            evt_valid[lane] = 1'b1;

Hunk 7, ``@@ -609,9 +709,12 @@``. ``ro_ready`` draws from its own stream, once per ``clk`` cycle, as before but apart from the stimulus.

.. code-block:: diff

   @@ -609,9 +709,12 @@ module hib_tb;
    
      function automatic void drive_readout();
        bit ready;
   +    int previous;
        if (checks_on && $isunknown(ro_valid))
          fail("ro_valid is unknown");
   +    previous = use_stream(STREAM_READOUT);
        ready = ro_ready_next();
   +    void'(use_stream(previous));
        ro_ready = ready;
        if (ro_stall_pending && (ro_valid !== 1'b1 || ro_data !== ro_held_data || ro_last !== ro_held_last))
          fail($sformatf("readout beat %0d changed while stalled", ro_beat));

Hunk 8, ``@@ -676,8 +779,11 @@``. Each free-running feed starts its lane's stream from the stimulus stream, so a feed offers the same sequence of events at any period; its kind enters the digest.

.. code-block:: diff

   @@ -676,8 +779,11 @@ module hib_tb;
    
      task automatic feed_all(input int kind);
        feed_kind = kind;
   -    for (int lane = 0; lane < 4; lane++)
   +    digest_add(64'(kind));
   +    for (int lane = 0; lane < 4; lane++) begin
   +      start_stream(STREAM_FEED + lane);
          feed_on[lane] = 1'b1;
   +    end
      endtask
    
      task automatic stop_feed();

Hunk 9, ``@@ -703,10 +809,10 @@``. The idle APB master's random address, data, write and strobe come from the APB stream. It runs once per transfer, and transfers refused or cut by resets vary in number with the clock ratio.

.. code-block:: diff

   @@ -703,10 +809,10 @@ module hib_tb;
      task automatic apb_idle();
        apb_psel = 1'b0;
        apb_penable = 1'b0;
   -    apb_pwrite = 1'(random_below(2));
   -    apb_paddr = 12'(random_below(4096));
   -    apb_pwdata = random_word();
   -    apb_pstrb = 4'(random_below(16));
   +    apb_pwrite = 1'(stream_below(STREAM_APB, 2));
   +    apb_paddr = 12'(stream_below(STREAM_APB, 4096));
   +    apb_pwdata = stream_word(STREAM_APB);
   +    apb_pstrb = 4'(stream_below(STREAM_APB, 16));
      endtask
    
      // One process runs every transfer, which keeps the callers small

Hunk 10, ``@@ -773,7 +879,7 @@``. ``apb_pprot`` of each transfer from the APB stream, for the same reason.

.. code-block:: diff

   @@ -773,7 +879,7 @@ module hib_tb;
        apb_paddr = address;
        apb_pwdata = wdata;
        apb_pstrb = strobe;
   -    apb_pprot = 3'(random_below(8));
   +    apb_pprot = 3'(stream_below(STREAM_APB, 8));
        apb_start_cycle = cycle;
        apb_setup_time = now_ns();
        @(negedge apb_pclk);

Hunk 11, ``@@ -856,12 +962,14 @@``. Configurations and table words enter the digest as the script writes them.

.. code-block:: diff

   @@ -856,12 +962,14 @@ module hib_tb;
      // Core set-up
      task automatic write_config(input lane_config_t config_regs);
        for (int index = 0; index < CFG_REGISTERS; index++) begin
   +      digest_add({32'h0000_C000 + 32'(index), 16'h0, config_regs[index]});
          apb_write(REG_CONFIG + 12'(4 * index), {16'h0, config_regs[index]});
          config_shadow[index] = config_regs[index];
        end
      endtask
    
      task automatic table_write(input int crystal, input logic [31:0] word);
   +    digest_add({32'(crystal), word});
        apb_write(TABLE_WINDOW + 12'(4 * crystal), word);
        table_shadow[crystal] = word;
        table_loaded[crystal] = 1'b1;

Hunk 12, ``@@ -1142,6 +1250,7 @@``. Events that the script pushes onto a lane (probes, vectors, repeat hits, frame lists) enter the digest.

.. code-block:: diff

   @@ -1142,6 +1250,7 @@ module hib_tb;
      endtask
    
      task automatic push_event(input int lane, input logic [47:0] word);
   +    digest_add({14'h0, 2'(lane), word});
        lane_queue[lane].push_back({1'b0, word});
      endtask
    

Hunk 13, ``@@ -1390,6 +1499,10 @@``. The probe search's cap, 100,000 tries, 15 times the most tries that any search needed for its first probe over 400 seeds (6,618, for S in [35 x 2^28, 36 x 2^28), run record grade-130-bench; ``make GRADE=130 probe-cap``).

.. code-block:: diff

   @@ -1390,6 +1499,10 @@ module hib_tb;
    
      localparam int PROBE_VSCALE = 32640;
    
   +  // Cap of one probe search, at least ten times the most tries that any
   +  // search needed for its first probe over the measured seeds
   +  localparam int PROBE_SEARCH_CAP = 100000;
   +
      function automatic longint random_long(input longint bound);
        longint value;
        value = (longint'(random_below(1 << 30)) << 30) | longint'(random_below(1 << 30));

Hunk 14, ``@@ -1443,11 +1556,14 @@``. ``build_probe`` also returns the try that found its first probe and the tries it used, and its comment states the search's rule.

.. code-block:: diff

   @@ -1443,11 +1556,14 @@ module hib_tb;
        return (target > q) ? target - q : q - target;
      endfunction
    
   -  // One probe with S in [low, high), the best of a number of random tries
   +  // One probe with S in [low, high): the first that a search finds where
   +  // the probe must be sensitive to R, else the best of a number of random
   +  // tries. A search that has found none by then goes on up to the cap.
      function automatic bit build_probe(input longint low, input longint high,
                                         input lane_config_t config_regs, input bit need_recip,
                                         input int roles, input bit positive, input int tries,
   -                                     output probe_t best);
   +                                     output probe_t best, output int first_try,
   +                                     output int tries_used);
        longint window_base;
        longint window_top;
        longint direction [2];

Hunk 15, ``@@ -1495,10 +1611,13 @@``. The search keeps its budget for the best of several probes (300 tries where a probe need not be sensitive to R) and ends at its first probe where it must be. A search that has found none by its budget goes on, up to the cap, instead of failing at 300 or 1,500 tries.

.. code-block:: diff

   @@ -1495,10 +1611,13 @@ module hib_tb;
    
        found = 1'b0;
        best = '0;
   +    first_try = 0;
   +    tries_used = 0;
        window_base = 2 * signed_field(config_regs[CFG_FOV_MIN_X], 16);
        window_top = window_base + voxel_bottom(16) - 1;
        scale = int'(config_regs[CFG_TOF_SCALE]);
   -    for (int attempt = 0; attempt < tries; attempt++) begin
   +    for (int attempt = 0; attempt < PROBE_SEARCH_CAP && !(found && attempt >= tries); attempt++) begin
   +      tries_used = attempt + 1;
    
          // Direction: z only where S needs more than x and y can give
          ring_a = random_below(128);

Hunk 16, ``@@ -1645,6 +1764,8 @@``. The try of the first probe is recorded.

.. code-block:: diff

   @@ -1645,6 +1764,8 @@ module hib_tb;
              recip_ok = 1'b0;
            if (need_recip && !recip_ok)
              continue;
   +        if (!found)
   +          first_try = attempt + 1;
            found = 1'b1;
            best.word = word;
            best.word_a = word_a;

Hunk 17, ``@@ -1681,10 +1802,16 @@``. The failure of a search names the tries it used, and every search prints its first try and its tries. The check itself, a failure when no probe is found, is unchanged.

.. code-block:: diff

   @@ -1681,10 +1802,16 @@ module hib_tb;
      task automatic add_probe(input longint low, input longint high, input lane_config_t config_regs,
                               input bit need_recip, input int roles, input bit positive, input int tries);
        probe_t probe;
   -    if (!build_probe(low, high, config_regs, need_recip, roles, positive, tries, probe)) begin
   -      fail($sformatf("bench found no probe with S in [%0d, %0d)", low, high));
   +    int first_try;
   +    int tries_used;
   +    if (!build_probe(low, high, config_regs, need_recip, roles, positive, tries, probe, first_try,
   +                     tries_used)) begin
   +      fail($sformatf("bench found no probe with S in [%0d, %0d) in %0d tries", low, high,
   +                     tries_used));
          return;
        end
   +    $display("probe search S in [%0d, %0d): first probe at try %0d, %0d tries", low, high,
   +             first_try, tries_used);
        probes.push_back(probe);
        probe_shifts[probe.shift] = 1'b1;
        if (probe.recip_sensitive)

Hunk 18, ``@@ -2421,6 +2548,7 @@``. A variable of the MBIST test keeps the stream that the sweep below replaces.

.. code-block:: diff

   @@ -2421,6 +2548,7 @@ module hib_tb;
        int outcome_runs;
        int target;
        string outcomes;
   +    int stimulus_stream;
        watchdog_ns = 3.0e6;
        bring_up(32, no_crystals);
        ro_policy = RO_ALWAYS;

Hunk 19, ``@@ -2430,9 +2558,10 @@``. The table accesses made while MBIST runs take their data from a stream of their own, started from the stimulus stream: the loop ends when MBIST is done, after a number of accesses that follows the ratio of ``clk`` to ``apb_pclk``.

.. code-block:: diff

   @@ -2430,9 +2558,10 @@ module hib_tb;
        wait_cycles(300);
        apb_write(REG_MBIST_CTRL, 32'h1);
        busy_seen = 1'b0;
   +    start_stream(STREAM_MBIST_ACCESS);
        for (int access = 0; access < 2000; access++) begin
          crystal = 300 + (access % 100);
   -      word = random_word();
   +      word = stream_word(STREAM_MBIST_ACCESS);
          apb_access(access & 1, TABLE_WINDOW + 12'(4 * crystal), word, 4'hF, data, error, completed);
          read_status(status);
          if (status[STATUS_MBIST_BUSY] === 1'b1)

Hunk 20, ``@@ -2517,6 +2646,10 @@``. The MBIST test's sweep of starts beside a marker (design review S2) stops at the first start that runs, after a number of frames that follows the clock ratio, so its feeds and markers come from a stream of its own, started from the stimulus stream.

.. code-block:: diff

   @@ -2517,6 +2646,10 @@ module hib_tb;
        // from the start's setup phase, until a start is no longer refused
        outcome_runs = 0;
        outcomes = "";
   +    // The sweep stops at the first start that runs, after a number of
   +    // frames that follows the clock ratio, so it draws from a stream of its own
   +    start_stream(STREAM_SWEEP);
   +    stimulus_stream = use_stream(STREAM_SWEEP);
        for (offset = -21; offset <= 21 && outcome_runs == 0; offset += 3) begin
          feed_all(FEED_INSIDE);
          wait_cycles(50);

Hunk 21, ``@@ -2558,6 +2691,7 @@``. The stimulus stream is selected again after that sweep.

.. code-block:: diff

   @@ -2558,6 +2691,7 @@ module hib_tb;
          end
          wait_frames(target, 8000);
        end
   +    void'(use_stream(stimulus_stream));
        $display("MBIST starts by marker offset in cycles:%s", outcomes);
        if (outcome_runs == 0)
          fail("every start beside a marker was refused");

Hunk 22, ``@@ -2896,8 +3030,9 @@``. ``+seed`` seeds every stream; with no ``+seed`` the run's seed is 0.

.. code-block:: diff

   @@ -2896,8 +3030,9 @@ module hib_tb;
        int seed;
        if (!$value$plusargs("test=%s", test_name))
          test_name = "workload";
   -    if ($value$plusargs("seed=%d", seed))
   -      rng_state = rng_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
   +    seed = 0;
   +    void'($value$plusargs("seed=%d", seed));
   +    seed_streams(64'(seed));
        for (int crystal = 0; crystal < 512; crystal++) begin
          table_shadow[crystal] = 32'h0;
          table_loaded[crystal] = 1'b0;


Spare cells (release 2.0)
-------------------------

The spare cells change no function, and the testbench, model and RTL are
release 1.3's. What the spares could break is covered on each grade's final
layouts: sign-off's equivalence proves each final netlist equal to the RTL
with the spares in it (their outputs are open and their flops reach only the
scan chains); the bench, coverage, mutants and netlist simulations (MBIST
with the faulty memories among them) run as before; ``make scan-shift``
shifts through every chain with the spare flops in it (lane chains up to 498
flops, top chains up to 363); ``make reset-x`` sees no unknown output after
each reset, since no chain ends on a spare flop, whose state no reset
clears; and flat timing, crossings and the SRAM clock order are judged as
before.

``make GRADE=N spare-check`` is the project's own check of the spares
themselves (specification, section Spare cells in the base layers). It is
seen to fail on three planted faults, each for its own reason: the complete
groups of the lane's tables' band removed (a register of the ingress then
lies 564 um from a group at 130 MHz, 573 um at 115 MHz), one spare input left
floating (``spare_g00_nand2/A``), and the top's register-block cluster
removed (56 of ECO 1's needs left over). Its slack estimate was compared once
with sign-off (``make GRADE=130 spare-trial``): estimated -0.311 ns, sign-off
-0.130 ns on the TOF stage's worst endpoint (run record spare-cells).

Weaknesses of the spare check, found by reasoning:

- ECO 1's cells are mapped by the function class of their master, with
  polarity taken as free. A real change may need inverters that the mapping
  does not count, or gates that a wider cell does not decompose into.
- The mapping uses ECO 1's places on release 1.0's layout. Release 2.0 places
  the same logic elsewhere (its clip flags sit in the crossbar band at global
  placement), so the clusters at ECO 1's places serve a change of ECO 1's
  size at those places, not necessarily ECO 1's own logic in release 2.0.
- The slack estimate takes the class's worst endpoint only; a less critical
  endpoint farther from a group can end worse with one gate.
- The reach is measured from register centres to a group's mean place, not
  to the spare that a change would use.

Memory test enable in every mode
--------------------------------

The MBIST controller's enable register, which drives every bank's BIST_EN
and the lanes' ``mbist_en``, toggles at each MBIST entry and exit, so its
paths are timed as single-cycle paths in ``func`` and ``mbist`` (constraints,
section Memory test enable). ``make mbist-enable`` checks it at both levels
at placement, and runs in CI; ``make mbist-enable-final``, one of each
grade's own checks, does the same on the routed lane, the routed top with
the lanes' views, and flat with the lanes' netlists, at the slow and fast
corners. Each finds every timing endpoint that the enable reaches in the
netlist before any constraint is read, and fails when one that has a timing
check lacks a setup or a hold path from the enable, when the enable reaches
no endpoint, or when the top's enable register is not one register. Release
2.0's case analysis on the enable, read after each mode's constraints
(``tests/cases/mbist_enable_case_*.sdc``), fails it at both levels in both
modes (``make mbist-enable-planted``, in CI): 36 of the lane's 38 endpoints
and 6 of the top's 22 are left without a path. The release's own
constraint files failed it the same way once (run record mbist-enable).

Weaknesses, found by reasoning:

- The SRAMs' Liberty has no timing arc on ``A_BIST_EN`` or ``B_BIST_EN``, so
  the enable's wires to those pins (24 of them, and four antenna cells' pins)
  are listed and timed by no check. The controller leaves one idle cycle
  before and after the enable changes, which the SRAM models check in every
  bench run, but no timer bounds the wire against it.
- The failure that an untimed enable could cause is a hang: a lane engine
  that sees ``mbist_en`` after its start stays idle, and the top waits for
  its done with no time-out. Only timing guards against it; no bench run
  can show a late enable.

Antenna ratios at the partitions' edges
---------------------------------------

Sign-off's antenna check reads the router's figures, and the kit's antenna
deck takes a gate as protected once any diffusion joins its net, on any
layer. A gate joined to its driver only through a higher metal, as at every
lane pin, passes both. ``make GRADE=N antenna-strict`` runs the kit's deck
with a stricter reading, in which a diffusion protects a gate only on the
layers that already join them, over the top's whole GDS with its lanes (run
record antenna-strict). It is seen to fail on a planted inverter with a
300 um Metal1 wire on its input (14 faults, ratio 410), and on release 2.0's
130 MHz top with its 724 top-level antenna cells taken out
(``antenna-strict-without-diodes``: 442 faults, worst ratio 1,363). Both
grades' final tops gave no item.

Weaknesses, found by reasoning: the check reads the deck's report, so a
rule that the kit's deck does not state is not judged; it lets a ratio up
to 1.1 times the limit stand; and it runs only on the top's GDS, so a
lane's GDS handed off alone, whose pins are open, is not judged by it
(inside the top every lane net is whole).

Wide-line spacing
-----------------

The kit's rules M1.e, M1.f, Mn.e, Mn.f and TM2.bR ask for a wider space
beside a wide line where two lines run side by side. The kit's deck measures
each as a separation between the layer and the layer's own wide part. A wide
line lies in both, and its copy in the wide part stands between the two
lines of a pair, so a pair of two wide lines is not reported: on release
2.0's 130 MHz top the check below finds the three TM2.bR markers, and with
``--shielded``, measured as the deck does, none; the kit's TopMetal2 table
itself ran clean on release 1.1's top in both its flat and its deep mode.
Sign-off's DRC runs that deck and so passes such pairs.

``scripts/wide_space.py`` measures the same rules, with the kit's values and
layers read at run time, with no shape hiding another (run record
supply-wide-space). ``make GRADE=N wide-space`` runs it on the ECO levels
(Metal1 to Metal5 in the lane, and TopMetal2 at the top) as one of their own
checks, and on release 2.0's top of the grade, which must fail with the
three TM2.bR markers of the tap rails and the west strip. ``make
wide-space-cases`` (in CI) draws ten small layouts from
``tests/cases/wide_space_cases.txt`` (the rails and the west strip as
release 2.0 drew them and as ECO 2 draws them, a run of exactly 50 um, two
lines of 5.0 um, a kept piece of 50.5 um, Metal2 and Metal3 pairs, a layer
with no shape) and holds each to its verdict and marker counts; with one
case's verdict turned round it fails.

Results: no marker on any of the four ECO levels; release 2.0's tops of both
grades and release 1.1's tops (``hib``, ``hib_saturation``) have the three
TM2.bR markers and no other; every lane, release 1.1's included, has none.
Release 2.0's and 1.1's tops are listed in the README's known issues.

Weaknesses, found by reasoning: the check takes a wide line as the deck
does (a line that survives shrinking by half the rule's width), so a line
just at the width, or the wide part of an irregular polygon, is judged as
the deck would; it does not run the rest of the deck, whose other rules
sign-off's DRC covers.

Delayed-coincidence filter (ECO 2, release 2.1)
-----------------------------------------------

The ECO bench (``eco/delayed/tb.patch``, applied after ECO 1's) keeps the
twelve runs and their names. Each run's existing part is unchanged, so that
the stimulus digest printed at its end equals release 2.0's, and the
filter's tests follow it. The bench's reference model learns bit 45 and
``DISCARD_DELAYED``, and every new test is checked against it.

.. list-table::
   :header-rows: 1

   * - Run
     - Tests of the filter
   * - workload
     - all four lanes at one word per cycle with about half, all and none of
       the words delayed: each lane takes one word a cycle, image and all
       counters exact; then the hot spot with a quarter delayed (figures
       ``hotspot_filtered_prompt_events_per_cycle`` and
       ``hotspot_filtered_link_words_per_cycle``, the link at least 3.5
       words a cycle)
   * - vectors
     - the model's 1,024 vectors with the filter set: image, ``EVENTS`` and
       ``DROPPED`` equal the model's without the delayed events
   * - frames
     - delayed markers with delayed words behind them through the frame
       hold; delayed markers while every lane floods bank 7, so that
       ``inc_ready`` stays low and the credit runs out; the filter cleared
       and set mid-frame, and cleared during a hold
   * - tables
     - table writes and reads with half the words delayed: each access
       costs its lane one word
   * - registers
     - ``EVENT_FILTER`` read and write, unused bits, the 15 partial strobes,
       0x128 and 0x12C refused, the other configuration registers
       untouched, cleared by a core reset
   * - mbist
     - MBIST started under traffic with the filter set; the register keeps
       its value and the words left in the ingress are judged after it
   * - resets
     - a core reset in mid-traffic with the filter set; the next frame bins
       delayed words again

Words taken near a write of ``EVENT_FILTER`` may be judged with either value,
so the bench accepts either there, voxel by voxel and counter by counter, and
then requires the admitted count from the counters to equal the extra counts
in the image. With the filter clear, the hot-spot rate is 3.861 events per
cycle at 115 MHz and 3.868 at 130 MHz and the latency 18 cycles, as in
release 2.0. With a quarter delayed, prompt events reach 2.995 per cycle and
the link carries 3.999 words per cycle.

Two lines of the existing bench change. The ``registers`` run's list of
unmapped addresses named 0x124, which ECO 2 maps, and now names 0x128. The
APB helper waits on the done count against the request count instead of a
local copy of it: the same transfers, but one wait trigger where the
compiled bench had one per call, which brings all runs from 60 s to 40 s at
115 MHz (39.6 s in sign-off on a loaded machine, so close to the bench's
limit).

Twelve faults planted in the patched RTL (``tests/cases/faults/delayed_*``)
are each caught by a named run, as the ECO tops' ``[[fault]]`` entries list:
markers discarded, a discard taking credit or counted in ``EVENTS``, the
register not reset, the flag taken from the link's present word or lost on
the skid's move, 0x124 still refused, the filter ignored, a discard in the
frame hold or a table slot, the read multiplexer missing the register, the
register set by any bit. Two faults cannot be caught at the ports: a discard
that ignores the run bit (``evt_ready`` already falls with admission, and a
word in the ingress may meet either value), and one that ignores the credit,
which changes timing alone. Both are listed here as weaknesses.

Mutants over the changed lines (``make delayed-mutants``) put 65 mutants on
the 15 lines of logic that the RTL patch adds: a condition or operand
inverted, AND and OR swapped, a value stuck at 0 or 1, a constant or index
changed, the reset of ``EVENT_FILTER`` inverted, lost or set to 1. Each is
built into the patched bench, which runs every run. All 65 are caught at
7.692 ns and at 8.695 ns, so no survivor is listed in
``tests/cases/eco_delayed_survivors.tsv``. A mutant that changes nothing
must survive and fails the check. A constant is changed to its value less
one, which for some values (45 to 44) changes more than one bit.

The mutants on the skid's flag (its load condition, index and stuck
values) are caught at 7.692 ns only by the ``frames`` run, which is then the
one test of a skid word whose flag differs from the head's. Sign-off's own
draw over the whole lane passed on the ECO lanes at both grades; its two
survivors are of the listed kinds, a glitch of ``csr_idle`` (numbered 25
in this draw) and the lane's MBIST state never reset (100).

Coverage of the changed units (``make delayed-coverage``, every run at
7.692 ns) reaches every added line of logic. Continuous assignments carry
no line point, so they count as reached when every signal on them toggles
both ways.

.. list-table:: Coverage of the files that ECO 2 changes
   :header-rows: 1

   * - File
     - Lines
     - Branches
     - Toggles
   * - ``hib_lane.sv``
     - wiring only
     - none
     - 98.6%
   * - ``hib_lane_ingress.sv``
     - 5 of 5
     - 12 of 12
     - 99.5%
   * - ``hib_lane_regs.sv``
     - 25 of 26
     - 12 of 12
     - 98.5%
   * - ``hib_regs.sv``
     - 33 of 33
     - 24 of 24
     - 95.0%

The line missed in ``hib_lane_regs.sv`` is the ``default`` of the request
state machine, which no state reaches. A planted check of that line fails.

Known weaknesses
----------------

- The ECO's sweep of reads across the last beat in the ``fold`` run runs a
  number of frames that follows the clock phase, so the patched bench's
  stimulus after it differs at 7.7 ns (above). Its lines are the ECO's and
  stay unchanged.
- The stimulus digest covers what the script generates, not the cycle in which
  each item reaches the ports, which follows the handshakes. A free-running
  feed offers the same events at every period, but how many of them the
  design takes in a window follows its back-pressure, so the workload's
  figures (hot-spot rate, power-virus window) still differ between periods.
- The probe search's cap rests on 400 seeds. A seed whose search needs more
  than 100,000 tries for one range would fail its run, as any run with no
  probe in a range does.
- The latency figure is an upper bound taken through the drain, since the bank
  writes are not visible at the ports.
- The fault models inject one static fault into one memory at a time. Faults
  that depend on the macro's timing, such as a write that fails at speed, are
  not modelled.
- The resets run catches survivor 99 only when lane 3's skid register is full
  as the reset lands, which the ports cannot show; it did for every seed tried.
- The table-write check bounds the counts before and after the access rather
  than the order of each event.
- The upper half of ``SATURATED`` wraps after 65,536 frames, which no bench
  run reaches. Only the model's unit test covers the wrap.
- A core reset in the middle of a table access can corrupt an SRAM word in
  silicon, which the SRAM models never do. The bench reloads the tables after
  every core reset, as the specification requires, but cannot show the
  corruption itself.

Model checking
--------------

``make model`` runs the two Murphi models (see the specification, section
Banks and merge queues, and ``model/README.rst``). It is not run in CI.
