# Supply connections for cells added by repair

global_connect
