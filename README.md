## Tests

CI runs the testbench, the lane flow through placement with its floorplan
check, the top's synthesis and the early sign-off of both levels:

    make test
