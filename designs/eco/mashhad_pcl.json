{
  "top": "mashhad_pcl",
  "files": [
    "build/eco/source/rtl/pcl_pkg.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/sram_root.sv",
    "build/eco/source/rtl/sram_node.sv",
    "build/eco/source/rtl/sram_class.sv",
    "build/eco/source/rtl/trie_root_step.sv",
    "build/eco/source/rtl/trie_node_unit.sv",
    "build/eco/source/rtl/trie_write_buffer.sv",
    "build/eco/source/rtl/trie_partition.sv",
    "build/eco/source/rtl/sram_join.sv",
    "build/eco/source/rtl/header_intake.sv",
    "build/eco/source/rtl/token_pipeline.sv",
    "build/eco/source/rtl/slot_buffer.sv",
    "build/eco/source/rtl/search_stage.sv",
    "build/eco/source/rtl/port_search.sv",
    "build/eco/source/rtl/protocol_map.sv",
    "build/eco/source/rtl/l4_classifier.sv",
    "build/eco/source/rtl/join_chain.sv",
    "build/eco/source/rtl/mashhad_pcl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mashhad_pcl_tb",
    "files": [
      "build/eco/source/tb/pcl_model.sv",
      "build/eco/source/tb/mashhad_pcl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=trie +seed=2",
      "+test=order +seed=3",
      "+test=ecc +seed=4",
      "+test=ports +seed=5",
      "+test=reset +seed=6",
      "+test=light +seed=7",
      "+test=overrun +seed=8",
      "+test=empty +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=sweep +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/source/tb/pcl_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_2048x39",
    "trie_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mashhad_pcl/config.mk",
    "sdc": [
      "constraints/mashhad_pcl.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_header",
    "claimed": 3.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Longest prefix match (encyclopedia article), section Trie-based approaches",
      "J. Matoušek, Optimalizace vyhledání nejdelšího prefixu síťové adresy s využitím částečné dynamické rekonfigurace FPGA, section 3"
    ]
  }
}
