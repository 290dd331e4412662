{
  "top": "kahayan_sbm",
  "files": [
    "rtl/sbm_pkg.sv",
    "rtl/sbm_core_pkg.sv",
    "rtl/kahayan_sbm.sv",
    "rtl/sbm_async_fifo.sv",
    "rtl/sbm_bank_mapper.sv",
    "rtl/sbm_bank_port.sv",
    "rtl/sbm_bank_ram.sv",
    "rtl/sbm_cell_writer.sv",
    "rtl/sbm_clock_gate.sv",
    "rtl/sbm_clock_mux.sv",
    "rtl/sbm_config.sv",
    "rtl/sbm_egress_reader.sv",
    "rtl/sbm_egress_unpacker.sv",
    "rtl/sbm_free_map.sv",
    "rtl/sbm_gate_reserve.sv",
    "rtl/sbm_group_ctrl.sv",
    "rtl/sbm_ingress_packer.sv",
    "rtl/sbm_link_ctrl.sv",
    "rtl/sbm_link_ram.sv",
    "rtl/sbm_queue_table.sv",
    "rtl/sbm_reclaim.sv",
    "rtl/sbm_reset_sync.sv",
    "rtl/sbm_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_pga",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_pgb",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pga_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pgb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kahayan_sbm_tb",
    "files": [
      "tb/sbm_ref_model.sv",
      "tb/kahayan_sbm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=saturate,saturate_cells +seed=2",
      "+test=latency,latency_spaced,latency_cells,latency_gate +seed=3",
      "+test=egress_room +seed=13",
      "+test=preempt,express_cells +seed=4",
      "+test=limits +seed=5",
      "+test=config,mask_swap,mask_room,config_short +seed=6",
      "+test=errors +seed=7",
      "+test=group_stop,stop_restart,stop_short +seed=8",
      "+test=resets,core_hold +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=ordering +seed=10",
      "+test=scan_clock +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sbm_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kahayan_sbm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_out_per_4_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
