108ecee1865716ec82f44a834003c193465cd7838908d0b6bb5500b6db9ef9a2  amux.def
