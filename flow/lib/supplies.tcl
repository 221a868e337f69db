# cells added by repair get no supply connection of their own
global_connect
