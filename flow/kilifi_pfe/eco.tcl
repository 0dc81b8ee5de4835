# kilifi_pfe ECO steps on the routed top; the top has no change of its own so far
