1e150a0149991785f5e9406b00529900b70bd6251e3dbd5a5b81fdf11a5ea340  amux.def
