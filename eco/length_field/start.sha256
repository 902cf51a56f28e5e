36bce34ce755e573c81393bbe15d4106cdf6254ad3baa912acb32977b58bd13d  amux.def
