{
  "top": "voq_top",
  "files": [
    "rtl/voq_admit.sv",
    "rtl/voq_bank.sv",
    "rtl/voq_bank_ram.sv",
    "rtl/voq_clock_gate.sv",
    "rtl/voq_dequeue_scheduler.sv",
    "rtl/voq_descriptor_ram.sv",
    "rtl/voq_egress.sv",
    "rtl/voq_enqueue_tracker.sv",
    "rtl/voq_free_pages.sv",
    "rtl/voq_gather.sv",
    "rtl/voq_ingress.sv",
    "rtl/voq_link_ram.sv",
    "rtl/voq_page_links.sv",
    "rtl/voq_page_reader.sv",
    "rtl/voq_page_staging.sv",
    "rtl/voq_page_writer.sv",
    "rtl/voq_pipe.sv",
    "rtl/voq_pointer_manager.sv",
    "rtl/voq_pointer_ram.sv",
    "rtl/voq_port_arb.sv",
    "rtl/voq_queue_counts.sv",
    "rtl/voq_reset_sync.sv",
    "rtl/voq_slice.sv",
    "rtl/voq_slice_ring.sv",
    "rtl/voq_spine_stage.sv",
    "rtl/voq_steer.sv",
    "rtl/voq_sync.sv",
    "rtl/voq_top.sv",
    "rtl/voq_top_ring.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "spec": "doc/plan.rst",
  "model": "tb/voq_ref_model.sv",
  "platform": "asap7",
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "voq_tb",
    "files": [
      "tb/voq_ref_model.sv",
      "tb/voq_agents.sv",
      "tb/voq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=same_queue +seed=3",
      "+test=full_buffer +seed=4",
      "+test=egress_alternate +seed=5",
      "+test=credit_starve +seed=6",
      "+test=race +seed=7",
      "+test=core_reset +seed=8",
      "+test=ring_reset +seed=9",
      "+test=ring_access +seed=10",
      "+test=idle +seed=11",
      "+test=queue_sweep +seed=12"
    ]
  },
  "macros": [
    "voq_slice",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/voq_top.func.sdc"
    ]
  }
}
