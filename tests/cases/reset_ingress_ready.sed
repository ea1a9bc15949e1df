# Drop the reset of ing_ready in the ingress buffer
/^      ing_ready <= 1'b0;$/d
# Drop the core reset gate of the ing_ready port
s/^  assign ing_ready = ing_ready_internal & core_ports_enable;$/  assign ing_ready = ing_ready_internal;/
