# bank 1 of the texel cache turned R90
/^ *- u_cache\.u_bank1\.u_macro fakeram_256x64 /s/ N ;/ W ;/
