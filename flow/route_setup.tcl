# ROUTING CAPACITY
# Part of each layer is kept back from global routing for the detailed router.
foreach {layer reserve} $::env(GLOBAL_ROUTE_RESERVE) {
  set_global_routing_layer_adjustment $layer $reserve
}
