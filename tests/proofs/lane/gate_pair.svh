// the two copies of a gate piece are g_copy[0].u_module and g_copy[1].u_module
`define TAKEN(valid, name) assume (!(valid) || name[0] == name[1])
`define SAME(path) assert (g_copy[0].u_module.path == g_copy[1].u_module.path)
`define KEPT(valid, path) assert (!g_copy[0].u_module.valid || g_copy[0].u_module.path == g_copy[1].u_module.path)
