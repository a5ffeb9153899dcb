Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second reading of the plan added four
cases (S1 to S4). The 100 MHz speed grade was reviewed the same way against
the requirements, the specification and its change (V1 to V6). The spare plan and the metal-only ECO of
``mcdi_meco`` were reviewed the same way against the specification's section Spare cells and the
released layouts (E1 onwards). The power-recovered revision ``mcdi_lp`` was reviewed against the
requirements and its plan (L1 to L4), and its specification again before its final layout (L5
onwards). The area-recovered derivative ``mcdi_compact`` was reviewed against the requirements, its
plan and the released specification (C1 to C4), and its specification and trial layouts again
before its final layout (D1 onwards). Release 1.4 was then read against its records (F1 onwards).
The change on the derivative, ``mcdi_compact_eco``, was reviewed against the requirements, its
plan and ``mcdi_compact``'s final layout (M1 to M8), and its work added N1 onwards.
The status return between the clocks was read again against the interface's
rules on done, abort and resets (P1 onwards).
Each row gives the failing case, its severity, what changed
and the test or run that covers it. Run names are those of ``tb/runs.txt``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At the field's edges no predictor clamp keeps all 15 refinements inside
       the field. Block (r, 0) with dx = -2 reads ring slot 254, which holds
       another row's data, and can win. In the first field the upper predictor
       of row 0 reads a half word that was never written.
     - serious
     - Predictors clamped to dx -62..62 and dy -5..5. Every candidate carries a
       valid bit and an invalid one costs 0xFFFF. The zero vector is always
       valid. Predictors with no source become zero.
     - run ``test=edges`` (motion out of every edge, bit for bit against the
       model); four-state run in the simulator
   * - R2
     - If each column group carried only its own row, block (0, 0) would wait
       for last field's vector (1, 0) and line 4 of field n, which come after
       group 89, while group 32 waits for ring slot 0.
     - serious
     - Group g of row r carries the n-1 and n+1 columns of row r, the five
       field n and n-2 lines that row r needs, and last field's vectors of row
       r+1. A preamble carries row 0's vectors.
     - run ``test=stream`` (several rows, both parities, watchdog on any stall)
   * - R3
     - With a synchronizer on fab_rst_n the slave leaves reset two edges after
       the pin, so an AHB access or a pt_in beat in the first cycle after reset
       is lost.
     - serious
     - fab_rst_n is released synchronously by the fabric and taken directly by
       the fabric units. Recovery and removal are timed at the pin.
     - run ``test=reset_edge`` (also AHB writes and pt beats held through
       the reset and ignored); sign-off recovery and removal on fab_rst_n
   * - R4
     - A write to FIELD just after START can meet the core's capture edge, so
       a 60-row field is taken as 124 rows or 8.
     - moderate
     - START copies the configuration into a shadow that stays still through
       the handshake. The core captures the shadow as it acknowledges.
     - run ``test=start`` (writes in each cycle after START)
   * - R5
     - Backpressure on pix_ready stopping the search at a block boundary puts
       the left predictor's first read hundreds of cycles after the last SAD
       row, and a fetch stall can leave group b+10 missing at that moment.
     - moderate
     - One admission point, at the start of each block's last predictor, where
       every stall is taken.
     - RTL assertion of the 6-cycle latency under run ``test=stalls``
   * - R6
     - The SRAM address and mask pins have a 40 ps transition limit that no
       sky130hd buffer meets at ss. Most addr1 pins lie on the macro's east
       side or outer edge, and addr0, csb0, web0 and clk0 on its west side.
     - serious
     - Pin sides corrected in the floorplan. The pins are listed as macro pins
       held to the SDC's limit, each with a dedicated driver within 30 um.
       Every SRAM clock pin gets its own leaf driver.
     - sign-off timing and electrical checks; the placed-design check measures
       driver-to-pin distance
   * - R7
     - With scan flops, 5% derate and 0.6 ns skew a core stage has about
       10.5 ns, not 11.5, and the half-cycle read about 4.6 ns, not 5.5.
     - moderate
     - Budgets corrected in the specification.
     - placed timing at ss with scan flops, clock gates, OCV and uncertainty
   * - R8
     - LANES chosen by cell count follows estimate errors elsewhere, and a
       fourth lane could be read as logic added for size.
     - moderate
     - None. The requirements make the lane count the size parameter, and every
       value from 2 to 4 does real work (about 198, 126 and 104 cycles a block
       against 231). Four lanes came nearest to 36,000 cells.
     - first synthesis count for each LANES value tried (runs table);
       ``FIGURE block_cycles`` of run ``test=workload``
   * - R9
     - One 8x4 current-block register cannot be reloaded between back-to-back
       blocks from one 32-bit port, so every block loses a cycle.
     - minor
     - The current-block register is double-buffered.
     - ``FIGURE block_cycles`` of run ``test=workload``
   * - R10
     - At four lanes the first predictor's slots end at cycle E+16 while the
       left region can finish loading at E+18, so a block takes about 98
       cycles, not 96.
     - minor
     - The specification quotes about 98 cycles, about 104 with row changes.
     - ``FIGURE block_cycles`` of run ``test=workload`` at four lanes (109)
   * - S1
     - The field n and n-2 memories hold 32 column groups of eight lines. If a
       top field's preamble carried row 0's lines for all 90 groups, group 32
       would wait for slot 0, which block 0 still needs, and row 0's window
       columns would queue behind it. A bottom field's line 4r-1 would be
       overwritten before row r reads it.
     - serious
     - Each group carries the five lines that its own row needs (4r..4r+4 in a
       top field, 4r-1..4r+3 in a bottom field). The preamble carries vectors
       only.
     - runs ``test=stream`` and ``test=fields``
   * - S2
     - A fabric reset at the core's capture edge clears shadow bits while they
       are sampled. If the request's fall reaches the core before the reset
       copy, the core runs a field with a corrupted size.
     - serious
     - The shadow has no reset. The core starts a field only two cycles after
       the request has fallen, and only if no fabric reset was seen meanwhile.
     - run ``test=resets`` (fabric reset in each cycle of the handshake)
   * - S3
     - A START while a field runs could change the running field's
       configuration or be lost, and a second START while one is pending was
       undefined.
     - moderate
     - The core takes a request only while idle, so one START can wait. A START
       while one is pending is refused and sets start_error.
     - run ``test=start``
   * - S4
     - A still-area pixel in an unreliable block takes field n-1 without
       motion, but pix_source had no code for it. Labelled previous, it would
       send the chroma path to field n-1 displaced by the backward winner.
     - moderate
     - Still-area pixels are labelled spatial. Previous always means field n-1
       displaced by the backward winner. The model checks it.
     - run ``test=edges`` and ``test=workload`` (every source code compared)
   * - V1
     - At a 10.0 ns period the locked bench drops core_rst_n in the same time
       step as its own check 1 ns after a core_clk edge (runs ``test=resets``,
       seeds 8 and 11), and reads fetch_ready before the RTL's asynchronous
       clear of that step. Every run passes at 13.333 ns.
     - moderate
     - None in the design: the RTL clears the output in that step. The bench
       now moves a reset or test_mode edge that would fall on a check instant
       by 0.25 ns, releases the fabric reset 0.5 ns after its edge, and fails
       with a ``bench:`` message if a reset edge still meets a check
       (``doc/specification.rst``, Testbench timing).
     - sign-off of all three revisions in run r113; ``make bench-cases``
       (the bench without the move fails seed 8 at 10.0 ns with the
       ``bench:`` message)
   * - V2
     - The stage budget at 10.0 ns comes to 7.34 ns with the 5% derate taken
       on the period, not 7.4 ns, and the window read's half-cycle budget to
       2.73 to 2.89 ns with the SRAM's own 0.42 to 0.58 ns, not 3.0 ns.
     - minor
     - Budgets corrected to about 7.3 ns and about 2.8 ns. No window read is
       within 1.0 ns of failing on the routed layout.
     - specification, section Speed grade at 100 MHz; run r112
   * - V3
     - With the final settings one path failed at placement by 0.278 ns (a
       ripple of seven full adders in a lane's absolute difference, from
       ``u_region.lane_prev_row`` to ``diff_bwd``), which the statement that
       every unit fits the budget did not show.
     - minor
     - The specification names the path. The repair after the clock tree
       closes it: the worst setup at ss is +0.290 ns after the tree and
       +0.264 ns on the router's extraction.
     - run r111
   * - V4
     - The density was said to keep the band's spread, but 5.3% more cells at
       0.285 spread it about 11% wider.
     - minor
     - Reason restated in the specification and the run record.
     - run r111
   * - V5
     - The change edits constraints and scripts that the released block also
       reads, so its database is rebuilt, and nothing showed that it is
       unchanged.
     - minor
     - The base's synthesized netlist and final DEF of the clean run are
       compared byte for byte with those of the release.
     - run r112
   * - V6
     - Chip integration had no figures of the speed grade (port budgets, slack,
       power, IR drop).
     - minor
     - ``doc/integration.rst``, section Speed grade mcdi_100.
     - run r112
   * - E1
     - A spare flop has D on its module's low tie, RESET_B on the high tie,
       SCE on scan_en, and sits in a chain of its own clock. Only the shift
       through it had been checked. In a capture edge it takes 0 from its D
       tie, and a reset in test mode, where the resets act directly, leaves it
       as it was. Its Q loads only the next SCD, at times through hold buffers,
       so in functional mode it stays at 0 and nothing reads it.
     - none
     - None needed. Neither tie reaches the chain while scan_en is high, and
       the captured 0 is a constant like any other capture. The check
       ``make spare-capture`` now shows it on a final netlist.
     - ``make spare-capture`` on both final netlists (``mcdi_spare``: 98 idle
       flops; ``mcdi_meco``: 97 idle, ``spare_54_sdfrtp_1`` capturing its D);
       ``make spare-capture-bad`` fails a copy with one D on the high tie
       (``spare_30``) and one reset on the low tie (``spare_13``); scan shift
       through all 8 chains of the ECO's netlist
   * - E2
     - ``parts_either_over`` of ``mcdi_meco`` has no reset, and the ECO puts it
       on ``spare_54_sdfrtp_1``, whose RESET_B stays on ``spare_54_high``. In a
       four-state run of the reset X check's bench on the patched RTL it is
       unknown after core_rst_n until the first job_valid (3,353.5 ns), which
       loads 1 (costs 0x1825 and 0x15E2 against C = 0x0800). test_consistent
       is known at the first test_valid and pix_source is never unknown. The
       ECO's netlist, run the same way, holds Q unknown with RESET_B at 1 until
       the same edge and then loads 1.
     - none
     - None needed. Like ``parts_unreliable``, the register is read only under
       parts_valid, which is reset and follows job_valid by a cycle, so it is
       always written before it is read. A reset pin held high is the RTL's
       absence of reset.
     - reset X check of the patched copy (``tools/xcheck.sh``, PASS);
       equivalence of the ECO's netlist, with ``spare_54_sdfrtp_1`` standing
       for the register (run r203); sign-off's gate-level runs of
       ``mcdi_meco`` from random and all-ones starts. The probes of the
       register were a one-off run and are not kept.
   * - E3
     - The OR of the two compares crosses about 1,300 um through six ``inv_2``
       (modules 59 to 54, about 220 um a step). On sign-off's parasitics of
       ``mcdi_meco`` at ss the steps take 0.367 to 0.492 ns (0.138 ns for the
       last one, inside module 54), 2.254 ns in all, with transitions of 0.339
       to 0.432 ns at the relay inputs. The ``mux2_1`` of module 60 that drives
       the first leg takes 1.059 ns and gives 0.591 ns. Setup into
       ``spare_54_sdfrtp_1`` is +2.147 ns at ss, hold through the relay at ff
       +1.305 ns, and the worst hold through the new nets is the register's
       own hold loop, +0.444 ns. The worst antenna ratio of a relay net is
       665 of 2,778 on met3 (``meco_relay_3``, 24% of the limit).
     - none
     - None needed. Every figure keeps a margin: the 1.0 ns transition limit,
       2.1 ns of setup, and a quarter of the antenna limit.
     - ``flow/meco_timing.tcl`` run again on sign-off's SPEF
       (``signoff/mcdi_meco/parasitics``); transitions of every pin of the
       changed nets read from the same session; ``check_antennas -verbose`` on
       the ECO's final DEF
   * - E4
     - The ECO gives released nets new loads and routes each of them again
       whole, on guides of met1 to met3, and the router put the long legs on
       met1. ``_14700_`` (the inverted backward compare) grew from 11 to
       113 um of wire, 95 um of it met1, and its transition at ss from 0.206
       to 0.795 ns at ``spare_60_nor2_1/A``. Setup into
       ``parts_unreliable`` at ss fell from +4.128 to +3.822 ns, and into
       ``test_consistent`` from +8.082 to +7.019 ns. ``net8512`` (job_valid to
       twelve enable pins and now ``spare_54_mux2_1/S``) grew from 95 to
       241 um of met1, and its met1 antenna ratio from 81 to 326 of 400 (20%
       to 81%). ``meco-timing`` times only the paths into the new register and
       ``test_consistent``, and nothing reads its electrical report, so these
       figures appeared in no run record.
     - minor
     - ``meco-timing`` now fails on any transition or capacitance miss (see
       E9), and sign-off's antenna check holds the ratio. The layout stays as
       released. For the next change, a long branch off a released net should
       start at a spare buffer beside its driver, and long legs should be kept
       off met1.
     - sign-off's SPEF of both revisions in one timing session each;
       ``check_antennas -verbose`` and the DEF's wire by layer on both final
       DEFs
   * - E5
     - Every spare input sits on its module's tie net, from one ``conb_1`` a
       module, and the outputs of idle spares are open. The ECO took pins off
       nine tie nets and gave ``spare_60_high`` a working load
       (``spare_60_mux2_1/A1``). The largest tie load is 16 pins
       (``spare_0_low``), against the 1.92 pF that the slow Liberty allows on
       ``LO``, and every tie net spans at most 39 um (half perimeter), but
       for module 64's two (119 and 108 um, see E6). In both final DEFs no
       input pin is left unconnected and no net lacks a driver. Sign-off's LVS
       extracts the
       GDS from li1 up and compares the net of every pin with the database,
       which gives an open output a net of its own. For each revision it
       compared 432,392 instances, 50,675 nets and 523 ports with 0 opens and
       0 shorts, so no tie net merges with a supply through the tie cell. The
       count is the same in both because the 14 new nets of the ECO join
       outputs that were open. Sign-off's antenna check found no net over a
       rule in either.
     - none
     - None needed.
     - sign-off's ``lvs`` and ``antenna`` of ``mcdi_spare`` and
       ``mcdi_meco``; pins, drivers and spans of every net read from both
       final DEFs in the router
   * - E6
     - The spare flops are left free for the tree builder, so repair may size
       and move them. In ``mcdi_spare``'s final layout 27 of the 98 are
       ``sdfrtp_2`` or ``sdfrtp_4``, and ``spare_64_sdfrtp_1`` stands 108.9 um
       from its module's tie (the next farthest 24.6 um), so ``spare_64_low``
       runs 129.5 um to reach its D. The plan says that each module is packed
       around its centre, and the spare check accepts a sized flop but does not
       measure how far it went.
     - minor
     - Proposed: the plan says that a spare flop can stand apart from its
       module, and the spare check of a new layout reports each flop's
       distance from its tie against a limit (30 um would pass all but
       module 64). ``mcdi_spare`` stays as released, so a change that takes
       module 64's flop must allow for 109 um of wire.
     - the final DEF of ``mcdi_spare``, placements of every spare flop and tie
   * - E7
     - Modules 53 to 60 gave 15 spares to ``mcdi_meco``: the ``inv_2`` of all
       eight, the ``a21oi_1``, ``nand2_1``, ``nor2_1`` and ``mux2_1`` of 60,
       the ``mux2_1`` and flop of 54 and the ``and2_1`` of 53. Within 150 um of
       a checker register there remain 11 modules (25, 26, 39, 40, 52, 53,
       54, 60, 61, 92, 97) with 84 idle spares, among them 8 ``inv_2``, 6
       ``buf_2``, 10 each of ``nand2_1`` and ``nor2_1``, 6 ``xor2_1``, 5
       ``xnor2_1``, 4 ``mux2_1`` and 10 flops. Modules 39, 40, 52 and 53 lie
       14 to 70 um from the test and label stages, and 60, 61 and 92 beside
       the checker's 64 cost registers (x 2,004 to 2,136 um, which the plan's
       First use places with the rest near x 400 um). A second relay along the
       row at y 1,305 um has no inverter left in modules 54 to 59, but can
       take ``buf_2`` (54, 56, 58) or a ``nand2_1`` or ``nor2_1`` with joined
       inputs. The list of spares in use exists only in the ECO's build folder,
       and the spare check still counts 98 inverters, spent ones included. A
       second change on ``mcdi_meco`` that listed only its own spares would
       fail the spare check on the first change's, as the ECO's final DEF does
       without a list (38 misses).
     - minor
     - The ECO's list of spares in use is committed as
       ``eco/meco_spares_used.txt``, the ECO stage fails if its own list
       differs (``make meco-spares-list``), and the plan says that a later
       change adds to it. The idle spares of each module near a unit's
       registers are reported from the layout's connectivity by
       ``scripts/spare_budget.tcl``. The plan's First use now places the cost
       registers.
     - ``scripts/spare_budget.tcl`` on ``mcdi_meco``'s final DEF (15 spares in
       use, all in modules 53 to 60); the spare check on the same DEF with the
       list of 15 spares in use (all targets met) and without it (38 misses)
   * - E8
     - ``flow/meco.tcl`` names seven released nets and one gate of
       ``mcdi_spare``'s netlist (``_14698_``, ``_14700_``, ``_14701_``,
       ``_14727_``, ``net4269``, ``net8044``, ``net8512``, ``_52082_``) and
       checks only that they exist. If ``mcdi_spare`` were ever rebuilt with a
       change, a net of the same name could carry another signal and the ECO
       would wire it without a word. Only the equivalence step and sign-off's
       equiv would then fail, after routing. ``make meco-cone`` finds these
       nets by simulation, but the ECO stage does not read its result. On the
       released database the ECO repeats exactly: run again with 3 threads on
       a copy of ``mcdi_spare``'s final database, it gave a final DEF and
       netlist equal byte for byte to those of a build with 8 threads, and the
       same list of spares in use.
     - minor
     - The ECO stage starts only from the netlist whose SHA-256 is in
       ``eco/meco_base_netlist.sha256`` (``make meco-base-check``), and
       ``make meco-base-check-bad`` requires the placed netlist to fail it.
     - ECO stage run again from ``mcdi_spare``'s final database (same summary
       line, same SHA-256 of ``9_final.def`` and ``9_final.v``);
       ``make meco-equivalence`` and its bad case (run r203)
   * - E9
     - ``make meco-timing`` prints slacks and writes
       ``meco_electrical.rpt``, and its rule passes whatever the slack, and
       nothing reads the report. The records quote it as the timing of the
       cone, but a negative slack there would not stop ``make signoff-meco``.
     - minor
     - The step now fails when a path through the cone is missing or below
       0 ns, or on any transition or capacitance miss. ``make
       meco-timing-bad`` asks 3 ns of every path and must fail on the setup
       path into the new register (2.147 ns).
     - reading of ``flow/meco_timing.tcl`` and ``flow/meco.mk``; the step run
       on sign-off's SPEF (E3)
   * - L1
     - A gated SRAM port stays latched as selected. In ``test=fields``, second
       job (bottom field), the last write to field n in row r goes to the word
       that block (r, 5) reads in cycle 7 of its preparation. With the write
       port's clock stopped after that write, the port stays latched as
       writing, the read sees a collision and returns unknown data, and the
       bottom line's pixels 4 to 7 and the interpolated pair are wrong. Field
       n-2 does the same at the last block of every field, the workload
       included.
     - serious
     - Each port's gate enable is its select in this cycle or the one before,
       so one more edge latches the port as idle. The registered term is set
       in reset.
     - ``make sram-gate`` (a word written, the write clock stopped, the word
       read on the other port; also after a reset in mid-burst) and
       ``make sram-gate-bad``, which must fail on the enable without the extra
       cycle; runs ``test=fields`` and ``test=workload`` on ``mcdi_lp``'s RTL
       and netlists in its sign-off
   * - L2
     - The clock tree as a lever. A tree built to the 0.6 ns clock transition
       with fewer buffers gives about 0.4 ns clock-pin slew at tt, while
       sign-off allows 150 ps (134.6 ps at the 0.2 ns aim in r104).
     - serious
     - The tree keeps its 0.2 ns aim and counts for nothing in the power
       budget.
     - sign-off's clocks check on ``mcdi_lp``
   * - L3
     - Spare flops behind a closed gate. In the spare-flop capture check a
       spare whose gate enable is tied low gets no capture edge and keeps its
       shifted value, so the check fails, for at most 0.34 mW saved.
     - minor
     - Spare flops stay on the free tree.
     - ``make check-spares`` (each spare flop's clock root) and
       ``make spare-capture`` on ``mcdi_lp``'s final netlist
   * - L4
     - Overstated savings. Each window write beat writes both macros of its
       pair (16 cycles of 109, not a few percent), and the pass-through stages,
       configuration shadow and region buffers are gated already.
     - minor
     - Activity restated from the RTL and then from the workload's measured
       activity. Bank gating names only banks that were still free.
     - power by group and unit before and after, from sign-off's
       ``power/instances.tsv`` (runs p001 and the ``mcdi_lp`` sign-off)
   * - L5
     - The goal rests on the banks. The first layout with the SRAM port gates
       alone measured 105.48 mW, 0.48 mW over the goal. The 16 clock pins
       fell from 30.6 to 9.2 mW, the gates and their registers added 0.1 mW,
       and the extra edge costs about 0.65 mW (window port 1 has 0.78 edges a
       cycle for a select duty of 0.735).
     - serious
     - The banks' gates are measured on a routed layout before the goal is
       claimed. Dropping the extra edge on port 1 alone was not taken, since
       it rests on how the real macro behaves with its clock stopped after a
       read.
     - sign-off's power on ``mcdi_lp``'s final layout (runs r301 and r302)
   * - L6
     - The enable's window was overstated. The specification gave the enable
       path a full cycle less the gate's setup, but the tree builder puts the
       gates about 1.5 ns ahead of the registers at ss. Launch at 2.97 ns,
       clock-to-Q and an OR gate reach the gate by about 4.2 ns against a
       required time of about 12.5 ns, so timing is not at risk.
     - minor
     - Specification corrected.
     - sign-off's slack check, which times the gates' clock-gating checks in
       both modes
   * - C1
     - The band's density. About 0.5 mm2 of cells in a band of about
       2,740 x 540 um between halos is 0.34 on average, crowded between the
       window macros, where the base kept its global-route reserve (20% on
       met1 and met2, 10% above) only at a target density of 0.30 and missed
       it by 3 edges at 0.35 and 5 at 0.45 (r107). The pass-through bus takes
       about 18% of the band's met3 tracks.
     - serious
     - A global-route trial in the slot came first. Opening the outer
       channels to the placer made things worse (r401), so they stay blocked,
       and the band was brought to one edge over by the placer's routability
       aim, the pass-through stages' geometry and the clock layers (r402 to
       r406). The one edge stands in ``signoff/pending``.
     - the route stage's reserve report and ``make check-reserve`` on each
       attempt and on the final layout
   * - C2
     - Gaps on the strap pitch. At the 27.14 um pitch a gap between two
       512x32 macros can be 22.5 or 49.7 um and one after the 256x32 macro
       8.7, 35.9 or 63.0 um, so no 45 um gap exists and the rows leave ends
       under the released 30 um. Gap 0 of the north row carries about 89
       nets for about 91 tracks.
     - serious
     - The pitch is 26.97 um and the origins 1, 21, 48 and 75 pitches from
       the core edge (ends 26.97 and 33.45 um, gaps 59.62, 45.09 and
       45.09 um). The AHB-Lite inputs go over gap 0 and each strip's
       budget counts every net that crosses it.
     - ``make check-placed`` (gaps, row ends, origins on the pitch); the
       strips' global route in each attempt; sign-off's grid and IR checks
   * - C3
     - Spares cannot reach the strips. A point at mid-height of a gap or row
       end is at least 232 um from a module in a channel, and a module
       centre keeps 14 um from each halo, so strips under 28 um get none.
     - minor
     - Strips under 28 um get two modules each of a narrow kind, gates
       alone, numbered from 900.
     - ``make check-spares`` on the placed and final layouts (farthest point
       named), and ``make check-spares-strip-bad``, which must fail a strip
       module that holds a flop
   * - C4
     - Utilization and aspect. The slot forces about 60% starting
       utilization and an aspect of 1.83, and the placed-design check's 45 to
       52% window would fail it.
     - minor
     - The placed-design check takes mcdi_compact's own window (59 to 66%),
       aspect and slot.
     - ``make check-placed``, and ``make check-placed-bad CONFIG=mcdi_compact``,
       which must fail a layout outside the slot
   * - D1
     - The committed settings did not build the trial layout that the
       specification described: AHB-Lite outputs over gap 1, open channels,
       two pass-through columns, density 0.30.
     - serious
     - The settings now hold what the record of each run names, and the
       specification gives their figures.
     - the final sign-off run from the committed settings (r406)
   * - D2
     - The pass-through registers stood in name order, not bit order, because
       the instance names carry escaped brackets that the pattern missed. 46%
       of bit pairs were inverted, pins lay 144 um from their register on
       average, and 5 of the 16 edges left over lay on the stage-2 column.
       The released revisions have the same order.
     - serious
     - ``mcdi_compact`` reads the bit through the escape
       (``passthrough_bit_rows``). The released layouts keep their order, so
       that they stay byte-equal.
     - bit and row of every stage register in the placed layout (r405)
   * - D3
     - The pass-through pins spanned 98 um, not 390 um, because a grouped pin
       constraint packs its pins and the one-track spacing of the vector
       pins applied to all.
     - serious
     - Each pass-through pin has a region of its own at the row of its
       registers.
     - pin and register rows in the placed layout (r405)
   * - D4
     - The placed-design check could not pass ``mcdi_compact``: it stopped on
       a pin over a row end, kept the 45 to 52% window and had no slot check.
     - serious
     - Row ends, the configuration's window and the slot (width, height and
       area) are checked.
     - ``make check-placed`` and ``make check-placed-bad`` on
       ``mcdi_compact``
   * - D5
     - Nothing in the plan closed the central band. All edges left over in
       the best trial lay in the band, whose cells are at 0.35 against 0.20
       in ``mcdi_lp``, and met3 carried 44% of its tracks against 25%.
     - serious
     - The placer swells cells at 90% of the reduced capacity, the
       pass-through columns are in bit order, staggered and spread over
       500 um, and clock nets route on met4 and met5 (r405). One edge stays
       over in the final layout, listed in ``signoff/pending`` (r406).
     - the route stage's reserve report and ``make check-reserve`` (r405,
       r406)
   * - D6
     - The strip table was taken from an earlier trial, and the track count
       left out the via stacks under the straps (7 to 10 tracks a strip). The
       tightest strip is the north row's west end, 67 nets against 61 tracks
       with the via stacks; it routes because some nets use the die margin.
     - minor
     - The table is taken from the final layout with the via stacks counted.
       The west end takes no new nets, and a metal-only change keeps away
       from it.
     - the final layout's strip counts (r406)
   * - D7
     - The specification cited run records that did not exist yet.
     - minor
     - Records r401 to r406 are written.
     - ``runs/``
   * - F1
     - Release 1.4's commit does not give its verdict. ``mcdi_compact``'s
       spare check passed only after a later commit, and no ``make signoff``
       of all seven revisions ran at one commit, so the README's status mixed
       two runs' figures.
     - serious
     - The 1.4 row says what its commit lacks. Release 1.4.1 is one clean
       ``make signoff`` of all seven revisions and their views at one commit.
     - run r411
   * - F2
     - ``mcdi_compact``'s final layout left one gcell edge over the reserve.
       Its tie cells were split after global placement, where the placer's
       routability passes never saw them.
     - moderate
     - Tie nets are split ahead of global placement, and the placer looks at
       its routes from an overflow of 0.3 on. Three attempts (r407, r408,
       r410) were judged at global route. The one that met the reserve
       failed the shift-mode reset recovery and the clock transition limit,
       so the taken layout keeps three edges over, listed in
       ``signoff/pending``.
     - ``make check-reserve`` and ``make check-reserve-bad`` (r407 to r411)
   * - F3
     - The own check's core skew (0.573 ns) and sign-off's
       ``clock_skew_ns`` (0.640 ns) disagreed on ``mcdi_compact``. Both count
       the same 9,166 flop clock pins, and the own check adds the 16 SRAM
       clock pins, but it extracted with the platform's nominal rules where
       sign-off uses the kit's max-RC rules at ss. At max RC the layout was
       0.679 ns of skew and 0.663 ns of clock transition, over the limits.
     - serious
     - The specification defines the core-domain skew (section "Core-domain
       skew"), and ``make check-clocks`` extracts at max RC at ss and min RC
       at ff. ``mcdi_compact``'s clock nets route on met3 again (skew 0.488,
       transition 0.472 ns). Clock gates pass the clock on and are no sinks.
     - ``make check-clocks`` on every revision's final layout and
       ``make check-clocks-sram-bad`` (r409, r411)
   * - F4
     - The Liberty models read ``fetch_tag[0]``'s hold 37 to 95 ps below the
       netlist, within a flat 100 ps limit. The cause was not a spread of
       clock arrivals: the model session timed the inputs of a gate that carry
       one signal as switching together, where the read-back times them one
       by one.
     - moderate
     - The model session times each input alone (``tools/model_session.tcl``).
       The views check allows 5 ps of pessimism at inputs and 15 ps at
       outputs, and a model written without the setting must fail it.
     - ``make handoff`` and ``make handoff-bad`` (case ``joint_inputs``) on
       every revision (r411)
   * - F5
     - Six mutant survivors of the released RTL rested on argument alone.
     - moderate
     - Module testbenches catch survivors 5, 18, 97, 102 and 109 at their
       modules' ports. Survivor 29 moves a pixel pair one cycle earlier,
       which the specification leaves free, and stays listed.
     - ``make ci-survivors`` in CI (run f005)
   * - M1
     - The popped backward winner may not exist in the netlist: the
       interpolator forces its n-1 offsets to zero for an unreliable block at
       the pop, and if synthesis folded that into the queue's read select, a
       zero test there reads "zero" for every unreliable block, so a still
       pixel with ``B = (0, 1)`` would leave with code 1.
     - serious
     - The flag's source was chosen from the final netlist first. No net
       carries a popped bit, every forced bit is a net, so the flag is made
       at the queue's write with a flag for each entry and a select at the pop.
     - ``make compact-eco-cone`` (r413); the equivalence proof against the
       patched RTL (r414)
   * - M2
     - Released nets that gain a pin in a spare module 150 to 230 um away can
       pass the 1.0 ns transition limit and raise their antenna ratio, and a
       metal-only change cannot resize their drivers.
     - serious
     - No spare gate lies within 50 um of any of the 23 released drivers, so
       the change is an all-layer ECO with its cells beside the drivers. Each
       released net that gained a pin is timed and checked for antennas.
     - ``make compact-eco-timing`` (transition, antenna and the seven gate
       enables at ss and ff) and sign-off's electrical, slack and antenna
       checks (r414)
   * - M3
     - Flags written on the gated clocks give flops on the gate outputs, while
       a spare flop has a hold multiplexer on core_clk, and a proof that pairs
       registers by name reports them unequal.
     - serious
     - Each flag is a register of its own on the ungated clock with exactly
       its neighbour's gate enable, and the ECO's hold multiplexer selects on
       the net at that gate's enable pin.
     - ``make compact-eco-equivalence`` and ``compact-eco-equivalence-bad``
       (r414)
   * - M4
     - With ``pix_ready`` low the pixel output loads its skid register from
       ``out_data`` and later sends the code from it, so a term on the output
       register alone sends a skidded pixel with code 3.
     - serious
     - The term sits on code bit 1 ahead of both registers, and the
       interpolated-pixel select keeps the label.
     - ``+still_source``: 810 moved pairs sent from the skid register, on the
       patched RTL and the ECO's netlist (r414)
   * - M5
     - Released scenes may lack the moved pixels, and a check that only the
       patched bench could fail cannot fail on the ECO's netlist.
     - serious
     - The patched bench adds its scenes by plusarg, counts moved codes in
       each parity and fails if either is zero. It passes on the patched RTL
       and the ECO's netlist and fails on moved codes on ``mcdi_compact``'s
       RTL and netlist.
     - ``make compact-eco-bench``, ``compact-eco-bench-bad``,
       ``compact-eco-bench-netlist`` and ``compact-eco-bench-netlist-bad``
       (r414); the first two in CI
   * - M6
     - Each regular spare module holds one flop, and only some hold a
       multiplexer, so the hold multiplexers need other forms.
     - minor
     - No spare is used: the ECO places ``sdfxtp_1`` flops with ``mux2_1`` hold
       multiplexers.
     - ``make check-spares`` on the ECO's layout, which fails on any spare no
       longer tied (r414)
   * - M7
     - The earlier metal-only change changed mcon to met3.
     - minor
     - Not applicable to an all-layer change. The layers and masks that
       changed are listed: li1 to met4 in the DEF, met5 and via4 unchanged.
     - ``make compact-eco-layers`` and ``compact-eco-layers-bad`` (r414)
   * - M8
     - A spare flop beside the pass-through or the AHB-Lite slave can be on
       fab_clk.
     - minor
     - Module 26, the nearest to the settings gate, is on fab_clk and was not
       counted. The ECO's flops take a core_clk leaf of an ungated neighbour.
     - ``make compact-eco-cone`` (r413); sign-off's crossing check (r414)
   * - N1
     - The spare plan keeps every point within 150 um of a module, with
       modules about 230 um apart in a row, so the 50 um that the plan asks
       between a released driver and its first spare gate holds only by
       chance: on ``mcdi_compact`` for none of the 23 drivers of this change.
     - serious
     - Recorded. A metal-only change on this layout can be planned only where
       its drivers stand beside a module, or with the transition of each
       longer branch checked first.
     - r413
   * - N2
     - Every released run already produces moved codes (the workload among
       them), so the released RTL cannot pass the released part of the
       plusarg run before the new scenes.
     - moderate
     - ``compact-eco-bench-bad`` asks that the plusarg run and the scenes
       alone fail, each on moved codes only (the same pixel, code 3 where 1
       is expected).
     - ``make compact-eco-bench-bad`` in CI
   * - N3
     - The ECO's first flag flops carried their names without the layout's
       escaped brackets, and sign-off's extraction found 13 nets at them with
       partial parasitics.
     - moderate
     - New names keep the escaped brackets, and the stage fails if any net
       with a load has no wire.
     - sign-off's parasitics check (r414)
   * - N4
     - The placement estimate read the flag's 1.5 mm run to the stage register
       under the 1.0 ns limit, and sign-off read 1.016 ns.
     - moderate
     - The new nets are repaired 30% inside the limit with wires of at most
       500 um.
     - sign-off's electrical check (r414)
   * - N5
     - The released bench fails on ``mcdi_compact``'s released netlist in
       Verilator with zero-delay cell models, so a netlist run there proves
       nothing.
     - moderate
     - Netlist runs of the patched bench go to the four-state simulator.
     - ``make compact-eco-bench-netlist`` and its bad case (r414)
   * - N6
     - The clock check read ``mcdi_lp``'s core-domain skew as 0.493 ns where
       sign-off's flops alone gave 0.571 ns. The router's extraction, with the
       kit's rules, read the clock trunk nets on met3 and met4 up to a fifth
       light.
     - serious
     - The check times on OpenROAD's extraction, for which the kit's rules are
       made, and refuses parasitics of another program. ``mcdi_lp`` reads
       0.596 ns, 4 ps under the limit, and its flop figure equals sign-off's.
     - ``make check-clocks`` and ``check-clocks-rc-bad`` (r412)
   * - N7
     - The cut-tree case of ``check-clocks-bad`` took out an inverter, and
       ``mcdi_compact``'s tree has none, so the case could not fail there.
     - moderate
     - The case moves the registers of the busiest leaf cell onto the clock
       port's net, which every tree has.
     - ``make check-clocks-bad`` on all seven released revisions (r412)
   * - N8
     - The router moved four pass-through port nets around new cells that the
       legalizer had set under their met1 wires, so the abstract's antenna
       figures of ``pt_in_data[96]`` changed, and ``mcdi_compact_eco``'s
       abstract was no longer ``mcdi_compact``'s.
     - moderate
     - The met1 and met2 wires of port nets near the change block the
       legalizer, and the ECO stage fails if any port net's wire changes.
     - ``make views-compact-eco`` (abstract compared with ``mcdi_compact``'s)
       and the stage's own check (r414, r415)
   * - P1
     - A core reset 0 to 4 core cycles after a field's last transfer read
       STATUS 0x200 (abort) or 0x000 (neither) in place of done, and BLOCKS
       kept its old count. The done toggle changed a cycle after the core
       went idle, the core reset cleared it, and the fabric masked its edge.
     - serious
     - The toggle and a copy of the block count change at the edge that takes
       the last transfer, and only the fabric reset clears them. The fabric
       judges a running field one cycle after it sees the core reset, so a
       completed field shows done first and gets no abort.
     - ``make status-bench`` (k = 0 to 12 at four phases, and a sweep of the
       reset over a START's life) and ``status-bench-bad`` on release 1.4.1's
       RTL (r416)
   * - P2
     - The fabric's copy of the core reset rose at any instant against fab_clk
       and fed ``request``, ``pending``, ``abort``, ``start_error``, ``done``,
       ``blocks`` and the shadow gate's enable at once, so near an edge they
       could disagree (pending cleared with no abort). The core's copy of the
       fabric reset fed its handshake registers the same way.
     - serious
     - Each domain samples the other's reset level through a two-stage
       synchronizer, so every register sees it in the same cycle.
     - ``make reset-crossing`` (0 violations; 12 on release 1.4.1's RTL with
       ``reset-crossing-released``) and sign-off's crossings check (r416);
       ``make crossing-bench`` with one net 0.3 or 1.0 ns late (0 of 168
       cases wrong; 10 on release 1.4.1's RTL with ``crossing-bench-bad``,
       r419); ``make late-sample-bench`` with every synchronizer's first stage
       sampling late, at random or always (1,518 cases, 0 wrong; 1,051 on
       release 1.4.1's RTL with ``late-sample-bench-bad``, r422)
   * - P3
     - The core's synchronizer of the fabric reset sampled the pin, so the
       crossing carried the 7.6 ns input budget and the reset's buffer tree,
       and missed the one-period bound by 0.541 ns at ss in ``mcdi_compact``.
     - moderate
     - It samples a fab_clk register that the fabric reset clears.
     - sign-off's slack check of every revision (r416, r417)
   * - P4
     - With the done toggle cleared by the fabric reset alone, a copy of the
       fabric reset whose second stage the reset does not clear keeps the
       toggle through a fabric reset that follows an odd number of fields, and
       a release late in the fab_clk cycle then reads a false done. The locked
       bench does not catch it (mutant survivor 20 of sign-off's run).
     - moderate
     - A part of the status testbench with fabric resets after one to three
       fields, across a running field and across a field's last transfer.
     - ``make status-bench`` and ``status-bench-survivor20`` (r416)
