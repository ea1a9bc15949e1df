{
  "top": "pru",
  "files": [
    "rtl/pru_pkg.sv",
    "rtl/pru_sync.sv",
    "rtl/pru_reset_sync.sv",
    "rtl/pru_clock_gate.sv",
    "rtl/pru_sram_256x128.sv",
    "rtl/pru_sram_256x32.sv",
    "rtl/pru_sram_64x256.sv",
    "rtl/pru_aligner.sv",
    "rtl/pru_cell_alloc.sv",
    "rtl/pru_cell_core.sv",
    "rtl/pru_cell_queue.sv",
    "rtl/pru_cluster_read.sv",
    "rtl/pru_cluster_rx.sv",
    "rtl/pru_cluster_write.sv",
    "rtl/pru_data_array.sv",
    "rtl/pru_decoder.sv",
    "rtl/pru_descriptor_queue.sv",
    "rtl/pru_down_counter.sv",
    "rtl/pru_egress_skid.sv",
    "rtl/pru_first_one.sv",
    "rtl/pru_gated_register.sv",
    "rtl/pru_handle_table.sv",
    "rtl/pru_header_buffer.sv",
    "rtl/pru_header_prefetch.sv",
    "rtl/pru_ingress.sv",
    "rtl/pru_link.sv",
    "rtl/pru_link_control.sv",
    "rtl/pru_link_memory.sv",
    "rtl/pru_merge.sv",
    "rtl/pru_packet_table.sv",
    "rtl/pru_queue.sv",
    "rtl/pru_regs.sv",
    "rtl/pru_rotator.sv",
    "rtl/pru_scheduler.sv",
    "rtl/pru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_fclk0",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_fclk1",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_fclk2",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rx_fclk3",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pru_tb",
    "files": [
      "tb/pru_tb_pkg.sv",
      "tb/pru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=phase +phase=0",
      "+test=phase +phase=1",
      "+test=phase +phase=2",
      "+test=phase +phase=3",
      "+test=phase +phase=4",
      "+test=phase +phase=5",
      "+test=phase +phase=6",
      "+test=phase +phase=7",
      "+test=resets",
      "+test=errors",
      "+test=corners"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pru_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pru_func.sdc",
      "constraints/pru_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
