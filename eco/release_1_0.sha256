911cea46832a0f43e44b696c9cc590b145ec2f5b4278bb8dc57634e1411795e3  release 1.0 (b9f9b9a): build/pnr/6_final.def without date lines
