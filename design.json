{
  "top": "demod",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_gray.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/reset_control.sv",
    "rtl/ring_node.sv",
    "rtl/registers.sv",
    "rtl/adc_fifo.sv",
    "rtl/timebase.sv",
    "rtl/spine_stage.sv",
    "rtl/sample_buffer.sv",
    "rtl/pn_generator.sv",
    "rtl/nco.sv",
    "rtl/complex_multiplier.sv",
    "rtl/finger_window.sv",
    "rtl/finger_correlator.sv",
    "rtl/carrier_loop.sv",
    "rtl/pilot_filter.sv",
    "rtl/code_loop.sv",
    "rtl/finger_result.sv",
    "rtl/finger.sv",
    "rtl/combiner.sv",
    "rtl/deinterleaver_queue.sv",
    "rtl/deinterleaver_schedule.sv",
    "rtl/axi_master.sv",
    "rtl/deinterleaver.sv",
    "rtl/branch_metric.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi_metrics.sv",
    "rtl/viterbi_search.sv",
    "rtl/viterbi_traceback.sv",
    "rtl/output_stage.sv",
    "rtl/viterbi.sv",
    "rtl/demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.615,
      "target_ns": 9.615
    },
    {
      "port": "clk_adc",
      "period_ns": 30.517,
      "target_ns": 30.517
    },
    {
      "port": "clk_ring",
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
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_tb",
    "files": [
      "tb/adc_driver.sv",
      "tb/ring_master.sv",
      "tb/axi_slave_memory.sv",
      "tb/axi_protocol_checker.sv",
      "tb/output_checker.sv",
      "tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 59,
    "plusargs": [
      "+test=workload",
      "+test=rate98 +index_offset=DFA0",
      "+test=resets",
      "+test=dr1_offset +dr1_sign=slow",
      "+test=dr1_offset +dr1_sign=fast",
      "+test=dr2_fullscale",
      "+test=dr3_short_span +write_stall_symbols=272",
      "+test=dr4_enable",
      "+test=dr7_moves",
      "+test=align",
      "+test=dr1_dither",
      "+test=long_span"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/demod_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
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
    "documents": []
  }
}
