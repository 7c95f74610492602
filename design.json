{
  "top": "berea_cpe",
  "files": [
    "rtl/cpe_pkg.sv",
    "rtl/cpe_aes.sv",
    "rtl/cpe_aes_mix.sv",
    "rtl/cpe_aes_sbox.sv",
    "rtl/cpe_alu.sv",
    "rtl/cpe_arbiter.sv",
    "rtl/cpe_clock_gate.sv",
    "rtl/cpe_egress.sv",
    "rtl/cpe_ingress.sv",
    "rtl/cpe_mac.sv",
    "rtl/cpe_mac_accumulator.sv",
    "rtl/cpe_mac_ghash.sv",
    "rtl/cpe_mac_ghash_reduce.sv",
    "rtl/cpe_mac_multiplier.sv",
    "rtl/cpe_mac_round_robin.sv",
    "rtl/cpe_mac_sequencer.sv",
    "rtl/cpe_regfile.sv",
    "rtl/cpe_sequencer.sv",
    "rtl/cpe_sram_mac.sv",
    "rtl/cpe_sram_ucode.sv",
    "rtl/cpe_sram_wide.sv",
    "rtl/cpe_store_path.sv",
    "rtl/berea_cpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0343,
      "target_ns": 1.0343
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "berea_cpe_tb",
    "files": [
      "tb/berea_cpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=kat",
      "+test=single",
      "+test=dependent",
      "+test=montgomery",
      "+test=rules",
      "+test=backpressure",
      "+test=reset_mid",
      "+test=reset_random",
      "+test=workload",
      "+test=backpressure +seed=2 +stall_percent=90",
      "+test=reset_mid +seed=2",
      "+test=reset_random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/berea_cpe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Analysis of Area and Energy Efficient Reconfigurable Cryptographic Accelerator for Securing IoT Devices",
      "Design of a Reconfigurable Hardware for Efficient Implementation of Secret Key and Public Key Cryptography"
    ]
  }
}
