a731ecef63d66d4a5ec5d3c2fb65c4aff8760ee9caef3ec3ff8c367607b44ebe  amux.def
