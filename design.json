{
  "top": "mcdi",
  "files": [
    "rtl/mcdi_power_pkg.sv",
    "rtl/mcdi_sync.sv",
    "rtl/mcdi_reset_sync.sv",
    "rtl/mcdi_clock_gate.sv",
    "rtl/mcdi_sram_port_clocks.sv",
    "rtl/mcdi_sram_512x32.sv",
    "rtl/mcdi_sram_256x32.sv",
    "rtl/mcdi_full_adder.sv",
    "rtl/mcdi_half_adder.sv",
    "rtl/mcdi_sad_tree.sv",
    "rtl/mcdi_win_addr.sv",
    "rtl/mcdi_filler.sv",
    "rtl/mcdi_candgen.sv",
    "rtl/mcdi_region.sv",
    "rtl/mcdi_lane.sv",
    "rtl/mcdi_winner.sv",
    "rtl/mcdi_search_ctrl.sv",
    "rtl/mcdi_checker.sv",
    "rtl/mcdi_interp.sv",
    "rtl/mcdi_pix_out.sv",
    "rtl/mcdi_vec_out.sv",
    "rtl/mcdi_core.sv",
    "rtl/mcdi_ahb_regs.sv",
    "rtl/mcdi_cfg_cdc.sv",
    "rtl/mcdi_passthru.sv",
    "rtl/mcdi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "fab_clk",
      "period_ns": 15.151,
      "target_ns": 15.151
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcdi_tb",
    "files": [
      "model/mcdi_model.sv",
      "tb/mcdi_stim_pkg.sv",
      "tb/mcdi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fields +seed=1",
      "+test=edges +seed=2",
      "+test=stream +seed=3",
      "+test=reset_edge +seed=4",
      "+test=start +seed=5",
      "+test=stalls +seed=6",
      "+test=stalls +seed=7",
      "+test=resets +seed=8",
      "+test=ahb +seed=9",
      "+test=fields +seed=10",
      "+test=resets +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mcdi_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mcdi_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Implementation of highly efficient and effective 8,16,32-bit Faster DADDA Multiplier, section 2 (Algorithm)"
    ]
  }
}
