# Port buffers stay through repair, since sign-off wants a buffer at every port that switches
set_opt_config -keep_port_buffers 1
