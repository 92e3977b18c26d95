{
  "top": "niamey",
  "files": [
    "rtl/lib/niamey_clamp.sv",
    "rtl/lib/niamey_clock_gate.sv",
    "rtl/lib/niamey_sram_256x128.sv",
    "rtl/lib/niamey_sram_256x64.sv",
    "rtl/lib/niamey_sync.sv",
    "rtl/chan/niamey_chan.sv",
    "rtl/chan/niamey_chan_divider.sv",
    "rtl/chan/niamey_chan_grid.sv",
    "rtl/chan/niamey_chan_input.sv",
    "rtl/chan/niamey_chan_lane.sv",
    "rtl/chan/niamey_chan_multiplier.sv",
    "rtl/chan/niamey_chan_projection.sv",
    "rtl/chan/niamey_chan_regenerator.sv",
    "rtl/chan/niamey_chan_statistics.sv",
    "rtl/chan/niamey_chan_twiddle.sv",
    "rtl/top/niamey.sv",
    "rtl/top/niamey_clock_divider.sv",
    "rtl/top/niamey_power.sv",
    "rtl/top/niamey_pstore.sv",
    "rtl/top/niamey_recip.sv",
    "rtl/top/niamey_regfile.sv",
    "rtl/top/niamey_sequencer.sv",
    "rtl/top/niamey_solver.sv",
    "rtl/top/niamey_solver_inputs.sv",
    "rtl/top/niamey_solver_mac.sv",
    "rtl/top/niamey_solver_multiply.sv",
    "rtl/top/niamey_solver_rsqrt.sv",
    "rtl/top/niamey_solver_scale.sv",
    "rtl/top/niamey_solver_seed.sv",
    "rtl/top/niamey_solver_store.sv",
    "rtl/top/niamey_solver_word.sv",
    "rtl/top/niamey_symbol_power.sv",
    "rtl/top/niamey_turnaround.sv",
    "rtl/top/niamey_txref.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "niamey_tb",
    "files": [
      "rtl/lib/sim/fakeram_256x128.v",
      "rtl/lib/sim/fakeram_256x64.v",
      "rtl/lib/sim/gate_models.v",
      "rtl/lib/sim/icg_model.v",
      "tb/niamey_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=power",
      "+test=stall",
      "+test=framing",
      "+test=reference",
      "+test=fast",
      "+test=pivot",
      "+test=sparse",
      "+test=late"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/niamey_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "niamey_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/niamey_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}