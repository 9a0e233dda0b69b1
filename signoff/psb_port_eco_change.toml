# Mutants drawn over the modules of the release 1.2 change (psb_regs, psb_ring_node and
# psb_revision_bit) and the top, psb_port, which can't be kept. Every other module is as in
# release 1.1, whose mutants the bench caught.
[[mutants.keep]]
module = "psb_sync"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "psb_mbist"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "psb_passthrough"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "psb_pools"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "psb_free_lines"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "psb_store"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "psb_queues"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "psb_tracker"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "psb_ingress"
reason = "unchanged since release 1.1"

[[mutants.keep]]
module = "psb_egress"
reason = "unchanged since release 1.1"
