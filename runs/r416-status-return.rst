r416: the status return across a core reset
===========================================

Two faults in the start handshake and status return, in every revision's RTL
since release 1.0, could leave STATUS with neither done nor abort after an
accepted START.

* A core reset just after a field's last transfer lost the field's done. The
  done toggle changed one core cycle after ``core_idle`` rose, the core reset
  cleared it, and the fabric masked the toggle's edge while it saw the core in
  reset. abort covered the loss only while the fabric's busy was still 1.
* The fabric's copy of the core reset cleared its second stage from the pin,
  so ``core_in_reset`` rose at any instant against fab_clk and fed the data
  inputs of ``request``, ``pending``, ``abort``, ``start_error``, ``done``,
  ``blocks`` and the shadow's clock-gate enable at once. The core's copy of
  the fabric reset fed ``acknowledge``, ``settle``, ``cfg_start``,
  ``done_toggle`` and the capture gate's enable the same way.

Fix
---

The core now announces the end of a field at the edge that takes its last
pixel pair or vector word (``field_ending``, from the output buffers' next
empty state), and the crossing module keeps the done toggle and a copy of the
block count there. Only the fabric reset clears them, through its reset
synchronizer, so a core reset after that edge cannot touch them. An assertion
in ``mcdi_core`` requires every completion to follow ``field_ending``.

Each domain samples the other's reset level through a two-stage synchronizer
(``u_core_reset_level``, ``u_fab_reset_level``), so every register sees it
in the same cycle. The fabric keeps a flag for a field handed to the core and
not yet ended (set when the handshake ends, or when busy rises after a fabric
reset), and judges it one cycle after it sees the core reset: the toggle
changes before the reset pin falls and crosses one stage fewer, so a field
that completed shows its done by then and is not aborted.

The fabric's synchronizer samples the ``core_rst_n`` pin, which got a zero
input delay on core_clk so that its data pin has an arrival under the existing
6 ns bound. The core's synchronizer samples a fab_clk register that the fabric
reset clears (``fab_running``): from the pin, the crossing carried the 7.6 ns
input budget and the reset's buffer tree, and ``mcdi_compact``'s first layout
missed the one-period bound there by 0.541 ns at ss (sign-off's slack check
on that layout)::

    fail setup/func/ss_100C_1v60: -0.54104 ns (at least 0), fab_rst_n to
        u_cfg_cdc.u_fab_reset_level.stage1$_DFF_PP0_/D

The sign-off configurations list the new synchronizers.

Checks
------

``make status-bench`` runs ``tb/mcdi_status_tb.sv``: a core reset 0 to 12
core cycles after the last transfer of a 2 x 1 field at four phases of
fab_clk, and a sweep of the reset over an accepted START's life (every cycle of
the first 40 and of T-20 to T+20, every 13th between) at four phases for 2 x 1
and two for 1 x 2, each from fresh resets. ``make reset-crossing`` walks the
RTL from each reset pin through logic and asynchronous clears, and fails on any
register or clock gate of the other clock that samples it, unless it is held
by the same reset or is a synchronizer's first stage. Both also run on a copy
with release 1.4.1's status return (``tests/cases/status_released.patch``),
which they must fail, and both are in CI (``make ci-status``).

=====================================  ===============================  ==============================
check                                  release 1.4.1's RTL               this RTL
=====================================  ===============================  ==============================
status testbench, 736 cases            49 wrong (0x200 or 0x000,         0 wrong, CHECK PASS
                                       all at T to T+4)
reset crossing, ``design.json``        12 violations                    0 violations, 5 first stages
reset crossing, ``design_lp.json``     12 violations                    0 violations
top-level bench, 12 runs, four-state   passed at release (r411)         12 passed (mcdi, mcdi_lp,
                                                                        100 MHz)
=====================================  ===============================  ==============================

On release 1.4.1's RTL the end part read, for k = 0 and 1 at every phase,
STATUS 0x200 with BLOCKS 0, for k = 3 and 4 STATUS 0x000, and for k = 2 either,
by phase::

    mcdi_status_tb: CHECK FAIL at 13597.307 ns: k 0 phase 0: STATUS 00000200 BLOCKS 00000000
        after a core reset 0 cycles after the last transfer, expected STATUS 00000400 BLOCKS 2

and the crossing check listed::

    violation: u_cfg_cdc.pending in fab_clk samples core_rst_n at D from u_cfg_cdc.u_core_reset_copy.stage2
    violation: u_cfg_cdc.acknowledge in core_clk samples fab_rst_n at D from u_cfg_cdc.u_fab_reset_copy.stage2
    reset crossing FAIL: 12 violations, 0 unclassified; sampling points 7693 in core_clk, 486 in fab_clk

On this RTL sign-off's function checks for ``mcdi`` passed (lock, design,
bench, coverage, mutants), its early run on the placed DEF passed constraints
and exceptions, and its crossings, structure and rtl checks on the placed
netlist passed. The crossings check first failed on the entry that named the
fabric level synchronizer's second stage, which the raw reset does not reach,
and passed once the entry named the first stage alone.

The mutant check left one survivor that the released RTL did not have:
``u_cfg_cdc.u_fab_reset_copy.stage2`` never reset, which would keep the done
toggle through a fabric reset. The status testbench gained a part with fabric
resets to catch it (``+part=fabric``, 132 cases): STATUS and BLOCKS must read 0
for 40 fab_clk cycles after a fabric reset that follows one to three fields,
with the release 0.5 to 7.1 ns after a fab_clk edge; a field running across a
fabric reset must read busy from the second edge after the release and end
with done and BLOCKS; and a field whose last transfer falls inside a fabric
reset must set no done. ``tests/survivors/survivor20_fab_copy_unreset.patch``
gives ``u_fab_reset_copy`` a synchronizer whose second stage the reset does
not clear, and ``make status-bench-survivor20`` fails it::

    mcdi_status_tb: CHECK FAIL at 2967667.372 ns: fabric reset after 1 field (done set) delay 1
        phase 0: STATUS 00000400 at fab_clk edge 9 after the release, expected 0

(16 of the 48 cases after an odd number of fields fail, those whose release
falls late in the cycle.) The whole status testbench, 868 cases, passes on
this RTL. Sign-off's mutant check runs the locked bench alone, so it still
counts the mutant as a survivor.

Not checked here: a gate-level simulation with delays of the crossing, and the
layouts, which run r417 rebuilds.
