# the rate test joins the bench's own tests
/^  task automatic run_test();$/i\
`include "rates_test.svh"\

s/^      "saturation": test_saturation();$/&\
      "rates": test_rates();/
