# revision 3.0 checks
