Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second reading of the plan added four
cases (S1 to S4). The 100 MHz speed grade was reviewed the same way against
the requirements, the specification and its change (V1 to V6). Each row gives the failing case, its severity, what changed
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
