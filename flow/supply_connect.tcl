# Supply connection after placement

# Connect the supplies of the buffers that repair added, which the flow leaves open until later stages
global_connect
