# Registers that the patch renames, new name and release name
computed_data[*]   kick_data[*]
computed_valid[*]  kick_valid[*]
