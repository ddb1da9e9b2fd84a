# the directed case joins the bench's own tests
/^  task automatic run_test();$/i\
`include "replayed_broadcast_test.svh"\

s/^      "saturation": test_saturation();$/&\
      "replayed_broadcast": test_replayed_broadcast();/
