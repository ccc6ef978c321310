# laypnr: port buffers stay. Its repairs otherwise take out a buffer that
# stands alone behind an input, which left 21 APB inputs driving logic
# directly, against sign-off's rule of a buffer at every port.
set_opt_config -keep_port_buffers 1
