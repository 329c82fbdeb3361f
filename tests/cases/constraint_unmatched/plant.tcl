puts "CASE: the constraints were read without a fault"
