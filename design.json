{
  "top": "ofdr_combiner",
  "files": [
    "rtl/ahb_registers.sv",
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/complex_multiplier.sv",
    "rtl/dot_product.sv",
    "rtl/estimator.sv",
    "rtl/estimator_accumulator.sv",
    "rtl/estimator_leading_one.sv",
    "rtl/estimator_multiplier.sv",
    "rtl/estimator_powers.sv",
    "rtl/estimator_product.sv",
    "rtl/estimator_reference.sv",
    "rtl/estimator_rsqrt_table.sv",
    "rtl/estimator_solver.sv",
    "rtl/estimator_square.sv",
    "rtl/fft2048.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_delay_flops.sv",
    "rtl/fft_delay_sram.sv",
    "rtl/fft_multiplier_eighth.sv",
    "rtl/fft_stage_sdf.sv",
    "rtl/fft_twiddle_multiplier.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/ifft32.sv",
    "rtl/ifft32_butterfly.sv",
    "rtl/ifft32_twiddle32.sv",
    "rtl/ifft32_twiddle8.sv",
    "rtl/input_stage.sv",
    "rtl/output_fifo.sv",
    "rtl/reorder.sv",
    "rtl/resampler.sv",
    "rtl/resampler_channel.sv",
    "rtl/resampler_coefficients.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_registers.sv",
    "rtl/scaled_product.sv",
    "rtl/segment_buffer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sweep_counter.sv",
    "rtl/synchronizer.sv",
    "rtl/unpack.sv",
    "rtl/weight_queue.sv",
    "rtl/ofdr_combiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 9.09,
      "target_ns": 9.09
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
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
    "top": "ofdr_combiner_tb",
    "files": [
      "tb/ofdr_combiner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall_budget",
      "+test=stall_overflow",
      "+test=irregular",
      "+test=sample_reset",
      "+test=fabric_reset",
      "+test=disable_reload",
      "+test=registers",
      "+test=enable_in_flush",
      "+test=faint_reflectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ofdr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sweep",
    "claimed": 2048
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
