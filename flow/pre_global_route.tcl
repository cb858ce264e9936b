# global-route layer capacities, set here rather than at the floorplan so that the placer does not read them
# With the platform's flat 0.25, global routing put 65% of its M2 capacity to use, and the first detailed-routing
# iteration left 82,133 violations, 32,283 of them M2 end-of-line keep-outs and 7,788 M2 shorts, spread over the
# whole core (trial 9). M2 carries the access to every cell pin, so global routing now leaves it half free and
# moves the rest of its demand to M4 and M6, which trial 9 used to 48% and 24%. With 0.35 on M3 and 0.20 above,
# 86 overflows stayed after 30 extra iterations, 64 of them on M6, in two columns of gcells that carry wires to
# the pins near the bottom right corner (trial 10); the layers above M3 now keep only a tenth back.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.10
