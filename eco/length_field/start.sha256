375f3166c8dd2098d5dbef1bbe175ff6966dbee5209305261ff2b7e912832d6e  amux.def
