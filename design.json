{
  "top": "yeovil_tsu",
  "files": [
    "rtl/tsu_pkg.sv",
    "rtl/tsu_bank.sv",
    "rtl/tsu_bank_jobs.sv",
    "rtl/tsu_bank_ready.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_clock_mux.sv",
    "rtl/tsu_dispatch.sv",
    "rtl/tsu_intake.sv",
    "rtl/tsu_mbist.sv",
    "rtl/tsu_ready_park.sv",
    "rtl/tsu_ready_parked.sv",
    "rtl/tsu_ready_queue.sv",
    "rtl/tsu_registers.sv",
    "rtl/tsu_reset_sync.sv",
    "rtl/tsu_ring.sv",
    "rtl/tsu_ring_station.sv",
    "rtl/tsu_secded_decode.sv",
    "rtl/tsu_secded_encode.sv",
    "rtl/tsu_sram_1p_512x64.sv",
    "rtl/tsu_sram_2p_512x16.sv",
    "rtl/tsu_sram_2p_512x32.sv",
    "rtl/tsu_sync.sv",
    "rtl/tsu_xbar.sv",
    "rtl/yeovil_tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yeovil_tsu_tb",
    "files": [
      "tb/tsu_tb_pkg.sv",
      "tb/yeovil_tsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +ring_ns=10",
      "+test=latency +ring_ns=10",
      "+test=mbist +ring_ns=10",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=restart",
      "+test=secded +ring_ns=10",
      "+test=full_queue +ring_ns=10",
      "+test=park_order +ring_ns=10",
      "+test=entries +ring_ns=10",
      "+test=lists +ring_ns=10",
      "+test=random +ring_ns=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "O. Arnold, B. Noethen, G. Fettweis, CM_ISA++: An Instruction Set for Dynamic Task Scheduling Units for More Than 1000 Cores"
    ]
  }
}