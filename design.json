{
  "top": "mottramite_evm",
  "files": [
    "rtl/evm_pkg.sv",
    "rtl/evm_sram_256x64.sv",
    "rtl/evm_clock_gate.sv",
    "rtl/evm_sync.sv",
    "rtl/evm_reset_sync.sv",
    "rtl/evm_stream_slice.sv",
    "rtl/evm_obs_in.sv",
    "rtl/evm_staging.sv",
    "rtl/evm_wgt_addr.sv",
    "rtl/evm_lane.sv",
    "rtl/evm_wgt_store.sv",
    "rtl/evm_wgt_load.sv",
    "rtl/evm_ref_fifo.sv",
    "rtl/evm_ctrl.sv",
    "rtl/evm_equalizer.sv",
    "rtl/evm_chest.sv",
    "rtl/evm_divider.sv",
    "rtl/evm_error.sv",
    "rtl/evm_grid.sv",
    "rtl/evm_ahb.sv",
    "rtl/evm_regs.sv",
    "rtl/evm_cdc.sv",
    "rtl/mottramite_evm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mottramite_evm_tb",
    "files": [
      "tb/evm_tb_pkg.sv",
      "tb/mottramite_evm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload_setup.hex",
      "tests/cases/workload_weights.hex",
      "tests/cases/workload_obs.hex",
      "tests/cases/workload_ref.hex",
      "tests/cases/workload_expected.hex",
      "tests/cases/arith_combine.hex",
      "tests/cases/arith_gain.hex",
      "tests/cases/arith_error.hex",
      "tests/cases/layers_setup.hex",
      "tests/cases/layers_weights.hex",
      "tests/cases/layers_obs.hex",
      "tests/cases/layers_ref.hex",
      "tests/cases/layers_expected.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=host",
      "+test=weights",
      "+test=arming +seed=1",
      "+test=arming +seed=2",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=small",
      "+test=wide",
      "+test=core_reset +seed=1",
      "+test=host_reset +seed=2",
      "+test=layers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/evm_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "subcarrier_cycle_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
