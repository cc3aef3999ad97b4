# Port buffers and the timing-driven placer's buffers come without supply
# connections.
global_connect
