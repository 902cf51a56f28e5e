3da27253c2719750742270d443324be0852bb4ce9555e8e93c5eac43857c3848  amux.def
