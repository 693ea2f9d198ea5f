/- u_arbiter.g_bank\\\[0\\\].u_ram.u_macro fakeram_256x64 /s/) FN ;/) N ;/
