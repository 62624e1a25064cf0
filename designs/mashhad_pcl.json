{
  "top": "mashhad_pcl",
  "files": [
    "rtl/pcl_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_root.sv",
    "rtl/sram_node.sv",
    "rtl/sram_class.sv",
    "rtl/trie_root_step.sv",
    "rtl/trie_node_unit.sv",
    "rtl/trie_write_buffer.sv",
    "rtl/trie_partition.sv",
    "rtl/sram_join.sv",
    "rtl/header_intake.sv",
    "rtl/token_pipeline.sv",
    "rtl/slot_buffer.sv",
    "rtl/search_stage.sv",
    "rtl/port_search.sv",
    "rtl/protocol_map.sv",
    "rtl/l4_classifier.sv",
    "rtl/join_chain.sv",
    "rtl/mashhad_pcl.sv"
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
      "tb/pcl_model.sv",
      "tb/mashhad_pcl_tb.sv"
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
  "model": "tb/pcl_model.sv",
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
