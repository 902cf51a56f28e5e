c890fd75bc82d09e3a805befe09a1f164196553e1628cf831280b5c7735a482c  amux.def
