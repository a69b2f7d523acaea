Atitlan-DRU design review
=========================

Each row is a fault found by working a concrete case through the plan, with
its severity, the fix now in Atitlan-DRU design plan or Atitlan-DRU interface,
and the testbench runs or layout reports that cover it. Rows R1 to R12 come
from the review of the plan before design work and rows S1 to S4 from a second
review of the plan. Row S5 is a further case of the same kind, which the
interface also settles. Row S6 comes from the engine's first global route and
changes the engine floorplan of R11. Row S7 comes from the first clock trees
of both levels and reopens R7.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Neighbouring blocks with equal seeds read the same column words. With
       the bank taken as ``c mod N``, every row of such a word is in one bank,
       so up to four engines queue on it and a block takes 68 to 144 cycles
       against 64.
     - serious
     - Row-skewed interleave, bank ``(c + r) mod 8`` or ``mod 4``, with the
       response halves swapped when ``c + r`` is odd. Engines 0 and 2 start
       on the inter-view window and engines 1 and 3 on the temporal one.
     - equal_seeds (all engines started together, fills running) and
       workload (random seeds), both at 16 cycles per block
   * - R2
     - One top request register with a registered ready cannot carry a
       request per cycle across the registered boundary. Requests are lost
       or duplicated, or an engine issues one every 2 to 4 cycles and its
       32 reads take 64 to 128 cycles.
     - serious
     - Credit-based request port with 4 credits per engine and a 4-entry
       queue per engine at the top, passed straight through when empty.
       Responses in request order, marked by ``win_rsp_valid``.
     - stalls and equal_seeds (no request lost or duplicated under
       contention, one request per cycle when uncontended), window-read
       report (6 stages for every engine and bank)
   * - R3
     - The blocks of a CTU need rows -4 to 67 for their vertical filters, 72
       rows, and a window holds 64. Clamping the whole patch moves 16 of the
       64 blocks off their seed even at zero motion.
     - serious
     - Clamp only when the block's own 8 rows or columns leave the window.
       Taps outside it take the nearest row, and the result flags both
       cases. The plan states the share of blocks affected.
     - edges and model (zero vertical seeds in block rows 0 and 7, seeds at
       all four window edges and across the horizontal wrap)
   * - R4
     - After an origin move, the refill of entering words can overwrite words
       that queued blocks of the previous CTU still read, and a new block can
       read an entering word before it is refilled. The sender cannot order
       either from outside without losing the 16-cycle rate.
     - serious
     - Count of unretired readers per physical pair, and entering pairs
       marked stale until all 64 rows are written. A fill waits for zero
       readers, a descriptor waits while a pair it reads is stale, and every
       pair is stale after reset.
     - origin_moves (fills and descriptors interleaved in both orders,
       checked against the model), resets (descriptors before any fill after
       reset)
   * - R5
     - ``cmd_ready``, ``fill_ready`` and ``src_ready`` are registers behind a
       two-stage reset pipeline. They stay high for two edges after ``rst_n``
       falls and accept transfers that the reset then discards.
     - serious
     - Each ready output, and ``res_valid``, is ANDed with the reset
       synchronizer's output. The path from the ``rst_n`` pin to these
       outputs is bounded by a ``set_max_delay`` of 1,818 ps in mode
       ``func`` (two periods, port delays included).
     - resets (reset in mid-traffic on every port, an access in the first
       cycle after reset), four-state reset simulation
   * - R6
     - With a 1-bit slot name, descriptors of CTU ``n`` and ``n + 2`` both
       name slot 0. The slot is then never released, or CTU ``n + 2`` is
       refined against the samples of CTU ``n``, or a block reads a source
       SRAM while it is written.
     - serious
     - 2-bit CTU number in each descriptor, slot marked loaded after the
       256th beat, dispatch only when the descriptor's CTU is loaded, release
       by the retired blocks of that CTU number.
     - ctu_ahead (descriptors three CTUs ahead of their source, and source
       two CTUs ahead of the descriptors)
   * - R7
     - Sinks allowed anywhere from 350 to 450 ps give 100 ps of skew before
       OCV and 140 ps with 5% OCV, against the 100 ps limit. The levels had
       ceilings but no floors.
     - serious
     - Top to engine clock pins 200 to 210 ps, engine tree 190 to 220 ps,
       every flop and SRAM clock pin at 390 to 430 ps, about 81 ps of skew
       with OCV.
     - Insertion and skew script across both routed levels at SS and FF
   * - R8
     - The patch buffer kept 32 samples per row while the filters read 16
       (seed column -4 to +11), 4,096 flops per engine too many.
     - minor
     - Align at the engine input and keep 16 samples per row.
     - model and edges, flop count of the first synthesis
   * - R9
     - Fill load on the temporal banks is 6.25%, not about 4%, so they run at
       56%.
     - minor
     - The contention budget uses 56%.
     - workload and equal_seeds with fills running
   * - R10
     - Over an engine the top has only M6 and M7 and can place no repeaters,
       not M5 to M7 as first stated.
     - minor
     - Statement corrected. Port wires cross the engines on M6 unbuffered,
       and the budgets assume 85 ps for 104 um.
     - Floorplan check script (routing layers), port slack in the top's
       sign-off run
   * - R11
     - Two upright SRAMs and the regfile need 196 um along one engine edge of
       135 um.
     - minor
     - SRAMs upright side by side at the outer edge, each with a pin channel
       towards the logic, and the regfile below them.
     - Engine floorplan picture, floorplan check script
   * - R12
     - The uncontended block time of about 48 cycles does not shrink with
       ``POSITIONS``, while the goal scales with ``POSITIONS / 7``. At 5 the
       engine goal is 45.7 cycles.
     - minor
     - Stated in the plan. A value below 7 needs a faster vertical phase
       first.
     - workload at the value that trial synthesis sets
   * - S1
     - The fill and command streams are independent. A fill beat for a pair
       that an origin write is about to bring in arrives first, finds the
       pair unread and unmarked, and is written over the old picture pair
       that queued blocks still need. The origin write then marks the pair
       and waits for rows that have already gone by.
     - serious
     - Fill beats are accepted only into armed pairs and must arrive in the
       order of the origin writes that arm them. A beat sent early waits.
     - origin_moves (fill beats sent ahead of their origin write), model
   * - S2
     - With origins moving by one 16-sample word, an entering word can share
       a pair with a word that stays in the window. The two-word fill beat
       for the entering word also writes the live word while blocks read it.
     - serious
     - Origins move in steps of 32 samples, and the fill beat index is the
       physical pair, so a beat always covers one whole pair.
     - origin_moves
   * - S3
     - Horizontal taps beyond a side edge of the window read the word at the
       other end of the circular buffer, which holds picture columns a window
       width away. The prediction is wrong, and the RTL and the model need
       not agree on it.
     - serious
     - Taps take the nearest window column and set the edge flag. The decoder
       sends the first sample index of the patch, so the engine can replicate
       the edge column.
     - edges (seeds at the left and right window edges and across the
       physical wrap), model
   * - S4
     - Releasing a slot when every block of its CTU has retired cannot tell
       the last block. Between two descriptors of one CTU all dispatched
       blocks may have retired, the slot is released early, and the next CTU
       overwrites samples that later blocks of the first still read.
     - serious
     - Last-block flag in the descriptor. The slot is released when the
       flagged descriptor has been dispatched and every dispatched block of
       that CTU has retired.
     - ctu_ahead, stalls (gaps in the command stream longer than a block)
   * - S5
     - An origin write that changes ``origin_y`` while the refill of the
       previous one is under way re-arms the half-filled pairs. Beats still
       in flight for the first origin count toward the second, and a pair
       ends up with rows of both.
     - serious
     - An origin write waits while any pair of its window is armed, so two
       refills of one window never overlap.
     - origin_moves (origin writes to one window back to back), model
   * - S6
     - With the two source SRAMs side by side at the west edge, every wire
       from the west SRAM's pin channel to the logic must pass the east SRAM.
       The engine routes only to M5, M5 is vertical, and the macros block M1
       to M4, so those wires detour round the east SRAM. At global route one
       clock leaf there took 330 ps and setup missed by 416 ps.
     - serious
     - Both SRAMs stand upright against the west edge, one flush with the
       north edge of the core and one with the south edge, with their pins
       facing the logic. The regfile stands against the north edge east of
       the north SRAM's pin channel. The engine core of 173.3 um holds the
       two 84 um SRAMs one above the other.
     - Engine global route run, engine floorplan picture, floorplan check
       script
   * - S7
     - The engine as built (13,535 flops) needs 286 to 392 ps for its own
       tree, not 190 to 220 ps. Left on the top's tree, the engines made the
       tree builder match the top's registers to the engines' latest
       register, at 611 to 692 ps, over the 600 ps limit.
     - serious
     - The engines get a branch of their own at 201 ps, and the top's
       registers are balanced to the engines' mean arrival. Insertion then
       stays under 600 ps, but the spread across both levels (430 to 522 ps
       at SS) still misses the 100 ps skew limit. Open.
     - Clock insertion and skew report across both routed levels, top clock
       stage log
