MACRO fixture
