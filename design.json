{
  "top": "smr",
  "files": [
    "rtl/smr_reset.sv",
    "rtl/smr_clock_gate.sv",
    "rtl/smr_buffer.sv",
    "rtl/smr_row_sweep.sv",
    "rtl/smr_down_sweep.sv",
    "rtl/smr_belief.sv",
    "rtl/smr_lane.sv",
    "rtl/smr_input.sv",
    "rtl/smr_sequencer.sv",
    "rtl/smr_output.sv",
    "rtl/smr.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.7407, "target_ns": 0.7407}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "smr_tb",
    "files": ["macros/fakeregfile_128x64.sv", "model/smr_model_pkg.sv", "tb/smr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=strips +seed=2",
      "+test=stalls +seed=3",
      "+test=lanes +seed=4",
      "+test=reset +seed=5",
      "+test=reset +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=lane_costs +seed=7",
      "+test=extremes +seed=8",
      "+test=config +seed=9",
      "+test=row_length +seed=10",
      "+test=pause +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smr_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/smr/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": 136},
  "lineage": {"kind": "own", "documents": []}
}
