b2778392817e7a9f9c04ec6d82178497b9ff422839be216bf6a951706e73e544  amux.def
