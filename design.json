{
  "top": "dpb",
  "files": [
    "rtl/dpb_pkg.sv",
    "rtl/dpb_sync.sv",
    "rtl/dpb_reset_sync.sv",
    "rtl/dpb_clock_gate.sv",
    "rtl/dpb_clock_mux.sv",
    "rtl/dpb_clock_or.sv",
    "rtl/dpb_sram_256x256.sv",
    "rtl/dpb_sram_256x64.sv",
    "rtl/dpb_regfile_128x64.sv",
    "rtl/occ.sv",
    "rtl/reset_bridge.sv",
    "rtl/apb_regs.sv",
    "rtl/slot_table.sv",
    "rtl/ref_front.sv",
    "rtl/tag_array.sv",
    "rtl/miss_ctrl.sv",
    "rtl/ref_issue.sv",
    "rtl/cache_data.sv",
    "rtl/ref_align.sv",
    "rtl/fill_req_fifo.sv",
    "rtl/fill_fifo.sv",
    "rtl/ref_cache.sv",
    "rtl/store_skid.sv",
    "rtl/store_order.sv",
    "rtl/store_response.sv",
    "rtl/intra_store.sv",
    "rtl/dbk_store.sv",
    "rtl/line_stores.sv",
    "rtl/wb_pack.sv",
    "rtl/wb_fifo.sv",
    "rtl/burst_sched.sv",
    "rtl/axi_master.sv",
    "rtl/mem_side.sv",
    "rtl/dpb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "pclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpb_tb",
    "files": [
      "model/macros/fakeram7_256x256.sv",
      "model/macros/fakeram_256x64.sv",
      "model/macros/fakeregfile_128x64.sv",
      "model/dpb_model.sv",
      "tb/dpb_tb_traffic.sv",
      "tb/dpb_axi_memory.sv",
      "tb/dpb_apb_master.sv",
      "tb/dpb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/grouped_rows.txt"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +verilator+error+limit+1000",
      "+test=fmt420_8 +verilator+error+limit+1000",
      "+test=backpressure +verilator+error+limit+1000",
      "+test=axi_random +verilator+error+limit+1000",
      "+test=edges +verilator+error+limit+1000",
      "+test=slot_reprogram +verilator+error+limit+1000",
      "+test=reset_pclk +verilator+error+limit+1000",
      "+test=reset_mclk +verilator+error+limit+1000",
      "+test=reset_apb +verilator+error+limit+1000",
      "+test=collisions +verilator+error+limit+1000",
      "+test=hazards +verilator+error+limit+1000",
      "+test=regs +verilator+error+limit+1000"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpb_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dpb_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
