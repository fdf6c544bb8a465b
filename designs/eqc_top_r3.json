{
  "top": "eqc_top",
  "files": [
    "build/r3/src/rtl/eqc_pkg.sv",
    "build/r3/src/rtl/eqc_twiddle_pkg.sv",
    "build/r3/src/rtl/eqc_cmul.sv",
    "build/r3/src/rtl/eqc_clock_gate.sv",
    "build/r3/src/rtl/eqc_rf_32x46.sv",
    "build/r3/src/rtl/eqc_rf_128x64.sv",
    "build/r3/src/rtl/eqc_ap_input.sv",
    "build/r3/src/rtl/eqc_ap_ctrl.sv",
    "build/r3/src/rtl/eqc_fft_split.sv",
    "build/r3/src/rtl/eqc_fft32_dif.sv",
    "build/r3/src/rtl/eqc_weight_mult.sv",
    "build/r3/src/rtl/eqc_lms_update.sv",
    "build/r3/src/rtl/eqc_aperture.sv",
    "build/r3/src/rtl/eqc_sync.sv",
    "build/r3/src/rtl/eqc_reset_sync.sv",
    "build/r3/src/rtl/eqc_rot45.sv",
    "build/r3/src/rtl/eqc_sdf_butterfly.sv",
    "build/r3/src/rtl/eqc_ifft32_dit.sv",
    "build/r3/src/rtl/eqc_ifft.sv",
    "build/r3/src/rtl/eqc_leg_station.sv",
    "build/r3/src/rtl/eqc_combiner.sv",
    "build/r3/src/rtl/eqc_slicer.sv",
    "build/r3/src/rtl/eqc_errfft.sv",
    "build/r3/src/rtl/eqc_broadcast.sv",
    "build/r3/src/rtl/eqc_reg_port.sv",
    "build/r3/src/rtl/eqc_regs.sv",
    "build/r3/src/rtl/eqc_top.sv",
    "build/r3/src/rtl/models/ICGx1_ASAP7_75t_R.sv",
    "build/r3/src/rtl/models/INVx1_ASAP7_75t_R.sv",
    "build/r3/src/rtl/models/AO22x1_ASAP7_75t_R.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.908,
      "target_ns": 0.908
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eqc_tb",
    "files": [
      "build/r3/src/tb/eqc_tb_pkg.sv",
      "build/r3/src/tb/eqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/r3/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +case_dir=build/r3/src/tests/cases",
      "+test=converge +case_dir=build/r3/src/tests/cases",
      "+test=mu_max +case_dir=build/r3/src/tests/cases",
      "+test=fade_phase +case_dir=build/r3/src/tests/cases",
      "+test=fade_blocks +case_dir=build/r3/src/tests/cases",
      "+test=enables_init +case_dir=build/r3/src/tests/cases",
      "+test=saturation +case_dir=build/r3/src/tests/cases",
      "+test=idle +case_dir=build/r3/src/tests/cases",
      "+test=acquire +case_dir=build/r3/src/tests/cases",
      "+test=registers,train_exit,train_ended +case_dir=build/r3/src/tests/cases",
      "+test=resets",
      "+test=reset +case_dir=build/r3/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/r3/src/model/eqc_model.py",
  "macros": [
    "eqc_aperture",
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/eqc_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Estudo de Técnicas de Deconvolução para Reconstrução de Energia online no Calorímetro Hadrônico do ATLAS",
      "Recepção do Sinal de Múons no Calorímetro Hadrônico do Experimento ATLAS"
    ]
  }
}
