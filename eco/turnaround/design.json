{
  "top": "niamey",
  "files": [
    "build/eco/turnaround/src/rtl/lib/niamey_clamp.sv",
    "build/eco/turnaround/src/rtl/lib/niamey_clock_gate.sv",
    "build/eco/turnaround/src/rtl/lib/niamey_sram_256x128.sv",
    "build/eco/turnaround/src/rtl/lib/niamey_sram_256x64.sv",
    "build/eco/turnaround/src/rtl/lib/niamey_sync.sv",
    "build/eco/turnaround/src/rtl/chan/niamey_chan.sv",
    "build/eco/turnaround/src/rtl/chan/niamey_chan_divider.sv",
    "build/eco/turnaround/src/rtl/chan/niamey_chan_grid.sv",
    "build/eco/turnaround/src/rtl/chan/niamey_chan_input.sv",
    "build/eco/turnaround/src/rtl/chan/niamey_chan_lane.sv",
    "build/eco/turnaround/src/rtl/chan/niamey_chan_multiplier.sv",
    "build/eco/turnaround/src/rtl/chan/niamey_chan_projection.sv",
    "build/eco/turnaround/src/rtl/chan/niamey_chan_regenerator.sv",
    "build/eco/turnaround/src/rtl/chan/niamey_chan_statistics.sv",
    "build/eco/turnaround/src/rtl/chan/niamey_chan_twiddle.sv",
    "build/eco/turnaround/src/rtl/top/niamey.sv",
    "build/eco/turnaround/src/rtl/top/niamey_clock_divider.sv",
    "build/eco/turnaround/src/rtl/top/niamey_power.sv",
    "build/eco/turnaround/src/rtl/top/niamey_pstore.sv",
    "build/eco/turnaround/src/rtl/top/niamey_recip.sv",
    "build/eco/turnaround/src/rtl/top/niamey_regfile.sv",
    "build/eco/turnaround/src/rtl/top/niamey_sequencer.sv",
    "build/eco/turnaround/src/rtl/top/niamey_solver.sv",
    "build/eco/turnaround/src/rtl/top/niamey_solver_inputs.sv",
    "build/eco/turnaround/src/rtl/top/niamey_solver_mac.sv",
    "build/eco/turnaround/src/rtl/top/niamey_solver_multiply.sv",
    "build/eco/turnaround/src/rtl/top/niamey_solver_rsqrt.sv",
    "build/eco/turnaround/src/rtl/top/niamey_solver_scale.sv",
    "build/eco/turnaround/src/rtl/top/niamey_solver_seed.sv",
    "build/eco/turnaround/src/rtl/top/niamey_solver_store.sv",
    "build/eco/turnaround/src/rtl/top/niamey_solver_word.sv",
    "build/eco/turnaround/src/rtl/top/niamey_symbol_power.sv",
    "build/eco/turnaround/src/rtl/top/niamey_turnaround.sv",
    "build/eco/turnaround/src/rtl/top/niamey_txref.sv"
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
      "build/eco/turnaround/src/rtl/lib/sim/fakeram_256x128.v",
      "build/eco/turnaround/src/rtl/lib/sim/fakeram_256x64.v",
      "build/eco/turnaround/src/rtl/lib/sim/gate_models.v",
      "build/eco/turnaround/src/rtl/lib/sim/icg_model.v",
      "build/eco/turnaround/src/tb/niamey_tb.sv"
    ],
    "inc": [
      "build/eco/turnaround/src/tb"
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