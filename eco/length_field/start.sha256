3818370bd3717c774631a1d0f76c3de3e046e1edc20c4230434cbcb5672e2665  amux.def
