# Repair buffers join no supply net by themselves, so every stage that adds cells reconnects them.
global_connect
