# ROUTING CAPACITY
# The platform keeps a quarter of every layer back for detailed routing,
# which leaves a few gcell edges over capacity where the page banks' data
# pins crowd the channel ends. A tenth is enough on M2 to M6 here.
set_global_routing_layer_adjustment M2-M6 0.10
