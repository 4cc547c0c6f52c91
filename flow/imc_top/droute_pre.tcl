# the signal range goes back to the top's own M7
set_routing_layers -signal M2-M7
