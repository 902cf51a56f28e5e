5806d0a89bd2b46a579a64d59d965b45112eee98a2bcf30b0f198612f4edbb34  amux.def
