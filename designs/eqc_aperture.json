{
  "top": "eqc_aperture",
  "files": [
    "rtl/eqc_pkg.sv",
    "rtl/eqc_twiddle_pkg.sv",
    "rtl/eqc_cmul.sv",
    "rtl/eqc_clock_gate.sv",
    "rtl/eqc_rf_32x46.sv",
    "rtl/eqc_rf_128x64.sv",
    "rtl/eqc_ap_input.sv",
    "rtl/eqc_ap_ctrl.sv",
    "rtl/eqc_fft_split.sv",
    "rtl/eqc_fft32_dif.sv",
    "rtl/eqc_weight_mult.sv",
    "rtl/eqc_lms_update.sv",
    "rtl/eqc_aperture.sv",
    "rtl/models/ICGx1_ASAP7_75t_R.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eqc_tb",
    "files": [
      "rtl/models/INVx1_ASAP7_75t_R.sv",
      "rtl/models/AO22x1_ASAP7_75t_R.sv",
      "rtl/eqc_sync.sv",
      "rtl/eqc_reset_sync.sv",
      "rtl/eqc_rot45.sv",
      "rtl/eqc_sdf_butterfly.sv",
      "rtl/eqc_ifft32_dit.sv",
      "rtl/eqc_ifft.sv",
      "rtl/eqc_leg_station.sv",
      "rtl/eqc_combiner.sv",
      "rtl/eqc_slicer.sv",
      "rtl/eqc_errfft.sv",
      "rtl/eqc_broadcast.sv",
      "rtl/eqc_reg_port.sv",
      "rtl/eqc_regs.sv",
      "rtl/eqc_top.sv",
      "tb/eqc_tb_pkg.sv",
      "tb/eqc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_ap0",
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=mu_max",
      "+test=fade_phase",
      "+test=fade_blocks",
      "+test=enables_init",
      "+test=saturation",
      "+test=idle",
      "+test=acquire",
      "+test=registers",
      "+test=resets",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eqc_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aperture/config.mk",
    "sdc": [
      "constraints/eqc_aperture.sdc"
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
