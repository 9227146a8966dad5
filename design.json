{
  "top": "pimc",
  "files": [
    "rtl/pimc_clock_gate.sv",
    "rtl/pimc_reset_sync.sv",
    "rtl/pimc_sram_512x32.sv",
    "rtl/pimc_axis_in.sv",
    "rtl/pimc_axis_out.sv",
    "rtl/pimc_config.sv",
    "rtl/pimc_delay_line.sv",
    "rtl/pimc_rotator.sv",
    "rtl/pimc_basis_gen.sv",
    "rtl/pimc_tap_window.sv",
    "rtl/pimc_cov_file.sv",
    "rtl/pimc_cmac.sv",
    "rtl/pimc_recip.sv",
    "rtl/pimc_vectors.sv",
    "rtl/pimc_seq.sv",
    "rtl/pimc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pimc_tb",
    "files": [
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=workload +space=irregular",
      "+case=workload +bp=random +space=burst +phase=random +seed=1",
      "+case=readback +phase=0",
      "+case=readback +bp=long +seed=2",
      "+case=modes +phase=7",
      "+case=phases +phase=all",
      "+case=restart +phase=5 +space=random +seed=3 +verilator+rand+reset+2 +verilator+seed+12",
      "+case=reset_packet +drop",
      "+case=reset_traffic +phase=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+case=limits +phase=6",
      "+case=idle +phase=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/pimc_func.sdc",
      "flow/pimc_shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
