6f22ae56c010aa6b6f540ac98bdd59f66d4dca7b56c43dd58b129af37dfd7dd7  build/resolver_tile/results/ihp-sg13g2/resolver_tile/base/6_final.gds
315e60fb366a9b80051444a4da18b31002ba6de43abfa59e1c09c28278e896e6  build/bulldog_var/results/ihp-sg13g2/bulldog_var/eco/6_final.gds
cbd5da5be3ea44e1290d620cbf58b0dc12ea5ae7201a80f9a5157bd274a1601f  build/bulldog_var/results/ihp-sg13g2/bulldog_var/eco/6_final.v
8fb5ac61f1c191155da6bcad488d8e94f136d3cf241aa47c8bfd2c0f74bd5c46  build/bulldog_var/results/ihp-sg13g2/bulldog_var/eco/6_final.def
