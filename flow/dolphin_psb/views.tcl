# psb_port timing views, one a corner, from the partition's own flow
read_liberty -corner ss $::env(PORT_VIEWS)/psb_port_SS.lib
read_liberty -corner ff $::env(PORT_VIEWS)/psb_port_FF.lib
