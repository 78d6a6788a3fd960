{
  "top": "fec_slice",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/bank_sram.sv",
    "rtl/bank_store.sv",
    "rtl/bank_schedule.sv",
    "rtl/line_fill.sv",
    "rtl/line_drain.sv",
    "rtl/flip_buffer.sv",
    "rtl/tile_merge.sv",
    "rtl/transpose.sv",
    "rtl/bch_engine.sv",
    "rtl/write_back.sv",
    "rtl/sweep_control.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/fec_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dec",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_dec_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fec_slice_tb",
    "files": [
      "tb/fec_slice_tb_pkg.sv",
      "tb/line_source.sv",
      "tb/line_sink.sv",
      "tb/cfg_master.sv",
      "tb/fec_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=wbstress",
      "+test=onebank,bankburst",
      "+test=workload,wbstress +sink=half",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=regs",
      "+test=fail",
      "+test=iters",
      "+test=parity",
      "+test=rst_dec",
      "+test=rst_cfg"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fec_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}